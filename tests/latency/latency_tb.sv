`timescale 1ns / 1ps

module latency_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real UTP_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam real SPI_HALF_NS = 40.0;
  localparam real DRIVE_DELAY_NS = 4.0;
  localparam int MAX_CELLS = 32;
  localparam int MAX_SENT = 256;
  localparam int CASE_BYTES = 52;
  localparam int LINE_BYTES = 53;
  localparam int LINKS = 2;
  localparam int SKIP_ROUNDS = 7;
  localparam int TX_LATENCY = 3;
  localparam logic [7:0] IMA_ID = 8'h5A;
  localparam int GAP_CYCLES = 2000;
  localparam int CELL_TIMEOUT_CYCLES = 200000;
  localparam int SYNC_TIMEOUT_CYCLES = 1000000;

  logic       clk;
  logic       rst_n;
  logic       utp_clk;
  logic       tck;
  logic       trst_n;

  logic [7:0] fr_rx_data;
  logic [2:0] fr_rx_link;
  logic       fr_rx_valid;
  logic       fr_rx_alarm;
  logic       fr_tx_req;
  logic [2:0] fr_tx_link;
  wire  [7:0] fr_tx_data;
  wire        fr_clk;

  wire  [7:0] utp_rx_data;
  wire        utp_rx_soc;
  wire        utp_rx_clav;
  logic       utp_rx_enb_n;
  logic [4:0] utp_rx_addr;
  logic [7:0] utp_tx_data;
  logic       utp_tx_soc;
  logic       utp_tx_enb_n;
  logic [4:0] utp_tx_addr;
  wire        utp_tx_clav;

  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        tdo;

  ima_chip dut (
    .fr_rx_data   (fr_rx_data),
    .fr_rx_link   (fr_rx_link),
    .fr_rx_valid  (fr_rx_valid),
    .fr_rx_alarm  (fr_rx_alarm),
    .fr_tx_req    (fr_tx_req),
    .fr_tx_link   (fr_tx_link),
    .fr_tx_data   (fr_tx_data),
    .fr_clk       (fr_clk),
    .utp_rx_data  (utp_rx_data),
    .utp_rx_soc   (utp_rx_soc),
    .utp_rx_clav  (utp_rx_clav),
    .utp_rx_enb_n (utp_rx_enb_n),
    .utp_rx_addr  (utp_rx_addr),
    .utp_clk      (utp_clk),
    .utp_tx_data  (utp_tx_data),
    .utp_tx_soc   (utp_tx_soc),
    .utp_tx_enb_n (utp_tx_enb_n),
    .utp_tx_addr  (utp_tx_addr),
    .utp_tx_clav  (utp_tx_clav),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = !clk;
  end

  initial begin
    utp_clk = 1'b0;
    #3.7;
    forever #(UTP_PERIOD_NS / 2) utp_clk = !utp_clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD_NS / 2) tck = !tck;
  end

  // load: 0 group 0 alone on links 0 and 1; 1 group 1 on links 2 to 7 beside it; 2 groups 1 to 3 on
  // two links each, which needs the chip built with eight groups. the framer bus serves two links
  // without load and all eight with it. links 0 and 1 keep the first two slots of each round of eight,
  // the other links take the other six in an order drawn anew each round, and they are left out in one
  // round of SKIP_ROUNDS, so their cells slide past those of group 0 and their reads meet its reads at
  // every phase
  int load;
  int bus_links;
  int rounds;

  initial begin
    if (!$value$plusargs("load=%d", load)) begin
      load = 0;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 1;
    end
    bus_links = load == 0 ? LINKS : 8;
  end

  // cells of the case file
  logic [7:0] cell_bytes [MAX_CELLS * CASE_BYTES];
  int cell_count;
  int sent_count;
  int limit;

  function automatic logic [31:0] last_half(int number);
    return {cell_bytes[number * CASE_BYTES + 48], cell_bytes[number * CASE_BYTES + 49],
            cell_bytes[number * CASE_BYTES + 50], cell_bytes[number * CASE_BYTES + 51]};
  endfunction

  function automatic bit half_repeated(int number);
    for (int h = 1; h < 12; h++) begin
      logic [31:0] half;
      half = {cell_bytes[number * CASE_BYTES + 4 * h], cell_bytes[number * CASE_BYTES + 4 * h + 1],
              cell_bytes[number * CASE_BYTES + 4 * h + 2], cell_bytes[number * CASE_BYTES + 4 * h + 3]};
      if (half == last_half(number)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic fail(string message);
    $display("%s", message);
    $display("LATENCY FAIL");
    $fatal(1, "latency check failed");
  endtask

  initial begin
    string case_file;
    for (int i = 0; i < MAX_CELLS * CASE_BYTES; i++) begin
      cell_bytes[i] = 8'h00;
    end
    if (!$value$plusargs("cells=%s", case_file)) begin
      case_file = "tests/cases/latency_cells.txt";
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 11;
    end
    $readmemh(case_file, cell_bytes);
    cell_count = 0;
    while (cell_count < MAX_CELLS && {cell_bytes[cell_count * CASE_BYTES], cell_bytes[cell_count * CASE_BYTES + 1],
           cell_bytes[cell_count * CASE_BYTES + 2], cell_bytes[cell_count * CASE_BYTES + 3]} != 32'h0) begin
      cell_count++;
    end
    if (cell_count == 0) begin
      fail($sformatf("no cells in %s", case_file));
    end
    for (int c = 0; c < cell_count; c++) begin
      if (half_repeated(c)) begin
        fail($sformatf("cell %0d: its last four payload bytes occur again in the cell", c));
      end
    end
    sent_count = cell_count * rounds;
    if (sent_count > MAX_SENT) begin
      fail($sformatf("%0d cells to send, more than %0d", sent_count, MAX_SENT));
    end
    $display("%0d cells from %s sent %0d times, load %0d, limit %0d cycles", cell_count, case_file, rounds, load, limit);
  end

  // core cycle count
  int cycle;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // framer loopback without delay
  logic [7:0] line [8][$];
  int fr_cycle;
  int request_link [8];
  bit request_valid [8];

  initial begin
    fr_cycle = 0;
    fr_rx_data = 8'h00;
    fr_rx_link = 3'd0;
    fr_rx_valid = 1'b0;
    fr_rx_alarm = 1'b0;
    fr_tx_req = 1'b0;
    fr_tx_link = 3'd0;
    for (int i = 0; i < 8; i++) begin
      request_valid[i] = 0;
      request_link[i] = 0;
    end
  end

  always @(negedge fr_clk) begin
    int slot;
    slot = (fr_cycle - TX_LATENCY) & 7;
    if (request_valid[slot]) begin
      line[request_link[slot]].push_back(fr_tx_data);
    end
  end

  int order [8];
  int shuffle_seed;

  initial begin
    shuffle_seed = 7;
    for (int i = 0; i < 8; i++) begin
      order[i] = i;
    end
  end

  always @(posedge fr_clk) begin
    int link;
    bit valid;
    logic [7:0] data;
    bit served;
    fr_cycle = fr_cycle + 1;
    if (fr_cycle % bus_links == 0 && bus_links == 8) begin
      for (int i = 7; i > LINKS; i--) begin
        int j;
        int swap;
        j = LINKS + int'($urandom(shuffle_seed) % (i - LINKS + 1));
        shuffle_seed = shuffle_seed + 1;
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    link = order[fr_cycle % bus_links];
    served = link < LINKS || (fr_cycle / bus_links) % SKIP_ROUNDS != SKIP_ROUNDS - 1;
    valid = 0;
    data = 8'h00;
    if (served && line[link].size() > 0) begin
      data = line[link].pop_front();
      valid = 1;
    end
    request_valid[fr_cycle & 7] = served;
    request_link[fr_cycle & 7] = link;
    #(DRIVE_DELAY_NS);
    fr_tx_req = served;
    fr_tx_link = 3'(link);
    fr_rx_valid = valid;
    fr_rx_link = 3'(link);
    fr_rx_data = data;
  end

  // last byte captured in the framer input register on the west bus
  // payload bytes 6 to 47 descramble from the cell's own line bits, so no delineation is needed here
  logic [7:0] history [8][LINE_BYTES];
  int pending;
  int start_cycle;
  int start_link;
  bit seen;
  bit written;
  int latency [MAX_SENT];

  function automatic bit cell_matches(int link, int number);
    logic [383:0] scrambled;
    logic [383:0] plain;
    for (int b = 0; b < 4; b++) begin
      if (history[link][b] != cell_bytes[number * CASE_BYTES + b]) begin
        return 0;
      end
    end
    for (int b = 0; b < 48; b++) begin
      scrambled[383 - 8 * b -: 8] = history[link][5 + b];
    end
    plain = scrambled ^ (scrambled >> 43);
    for (int b = 6; b < 48; b++) begin
      if (plain[383 - 8 * b -: 8] != cell_bytes[number * CASE_BYTES + 4 + b]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    pending = -1;
    seen = 0;
    written = 0;
  end

  // the framer input register takes a byte at each rising edge of the framer clock, which is a rising
  // edge of clk, and holds it through the clk cycle after it, where capture is high. cycle then counts
  // the capturing edge, and a write presented in the cycle before edge cycle + 1 is done at that edge
  int pending_case;

  always @(negedge clk) begin
    if (dut.u_core.u_framer_if.capture && dut.u_core.u_framer_if.pad_rx_valid) begin
      int link;
      link = int'(dut.u_core.u_framer_if.pad_rx_link);
      for (int b = 0; b < LINE_BYTES - 1; b++) begin
        history[link][b] = history[link][b + 1];
      end
      history[link][LINE_BYTES - 1] = dut.u_core.u_framer_if.pad_rx_data;
      if (pending >= 0 && !seen && link < LINKS && cell_matches(link, pending_case)) begin
        seen = 1;
        start_cycle = cycle;
        start_link = link;
      end
    end
    if (pending >= 0 && seen && !written && dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_MEN
        && dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_WEN
        && dut.u_core.u_rx_queue.u_rx_cell_buffer.u_macro.A_DIN == last_half(pending_case)) begin
      written = 1;
      latency[pending] = cycle + 1 - start_cycle;
    end
  end

  // spi master, mode 0
  task automatic spi_transfer(input logic [63:0] outgoing, input int bits, output logic [63:0] incoming);
    incoming = '0;
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = outgoing[i];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      incoming[i] = spi_miso;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #200;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] incoming;
    spi_transfer({8'h00, 8'h02, address, data}, 56, incoming);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] incoming;
    spi_transfer({8'h03, address, 8'h00, 32'h0}, 64, incoming);
    if (incoming[39:32] != 8'h01) begin
      fail($sformatf("register 0x%04h read not ready (turnaround 0x%02h)", address, incoming[39:32]));
    end
    data = incoming[31:0];
  endtask

  // utopia transmit, group 0 at address 0
  task automatic send_cell(int number);
    int polls;
    polls = 0;
    forever begin
      @(negedge utp_clk);
      utp_tx_addr = 5'd0;
      utp_tx_enb_n = 1'b1;
      @(negedge utp_clk);
      if (utp_tx_clav === 1'b1) begin
        break;
      end
      polls++;
      if (polls > 10000) begin
        fail("utopia transmit: no cell space on group 0");
      end
    end
    utp_tx_addr = 5'd31;
    for (int b = 0; b < LINE_BYTES; b++) begin
      utp_tx_enb_n = 1'b0;
      utp_tx_soc = b == 0;
      if (b < 4) begin
        utp_tx_data = cell_bytes[number * CASE_BYTES + b];
      end else if (b == 4) begin
        utp_tx_data = 8'h00;
      end else begin
        utp_tx_data = cell_bytes[number * CASE_BYTES + b - 1];
      end
      @(negedge utp_clk);
    end
    utp_tx_enb_n = 1'b1;
    utp_tx_soc = 1'b0;
    utp_tx_data = 8'h00;
  endtask

  // utopia receive, group 0 at address 0, each cell compared with the one sent
  int received;

  initial begin
    received = 0;
    utp_rx_addr = 5'd31;
    utp_rx_enb_n = 1'b1;
    wait (rst_n === 1'b1);
    forever begin
      @(negedge utp_clk);
      utp_rx_addr = 5'd0;
      utp_rx_enb_n = 1'b1;
      @(negedge utp_clk);
      utp_rx_addr = 5'd31;
      if (utp_rx_clav === 1'b1) begin
        logic [7:0] taken [LINE_BYTES];
        utp_rx_enb_n = 1'b0;
        for (int b = 0; b < LINE_BYTES; b++) begin
          @(negedge utp_clk);
          taken[b] = utp_rx_data;
          if (b == 0 && utp_rx_soc !== 1'b1) begin
            fail("utopia receive: no start of cell");
          end
        end
        utp_rx_enb_n = 1'b1;
        if (received >= sent_count) begin
          fail("utopia receive: more cells than were sent");
        end
        for (int b = 0; b < LINE_BYTES; b++) begin
          if (b != 4 && taken[b] !== cell_bytes[(received % cell_count) * CASE_BYTES + (b < 4 ? b : b - 1)]) begin
            fail($sformatf("utopia receive: cell %0d byte %0d is 0x%02h", received, b, taken[b]));
          end
        end
        received++;
      end
    end
  end

  // link 0 carries its ICP at position 0, so a cell that reaches the scheduler in time for it goes to link 1
  task automatic take_frame_start();
    wait (dut.u_core.u_tx_sched.next_pos[0][6:0] == 7'd127);
    wait (dut.u_core.u_tx_sched.next_pos[0][6:0] == 7'd0);
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    logic [31:0] chip_id;
    int worst;
    int start;
    int groups;
    int count [64];
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      chip_id = 32'h1A1A_0001;
    end
    rst_n = 1'b0;
    trst_n = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    utp_tx_addr = 5'd31;
    utp_tx_enb_n = 1'b1;
    utp_tx_soc = 1'b0;
    utp_tx_data = 8'h00;
    #(TCK_PERIOD_NS * 2);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // counter clear sweep
    repeat (1000) @(posedge clk);

    // group 0 on links 0 and 1, the other groups on the links above
    spi_read(16'h0000, value);
    if (value != chip_id) begin
      fail($sformatf("CHIP_ID reads 0x%08h", value));
    end
    groups = load == 0 ? 1 : (load == 1 ? 2 : 4);
    for (int l = 0; l < bus_links; l++) begin
      int group;
      group = l < LINKS ? 0 : (load == 1 ? 1 : l / 2);
      spi_write(16'h0020 + 16'(l), {25'd0, 3'(group), 4'h1});
    end
    for (int g = 0; g < groups; g++) begin
      int members;
      members = g == 0 || load == 2 ? LINKS : 8 - LINKS;
      spi_write(16'h0010 + 16'(g), {13'd0, 3'(members), IMA_ID + 8'(g), 8'h01});
    end

    for (int g = 0; g < groups; g++) begin
      start = cycle;
      forever begin
        spi_read(16'h0040 + 16'(g), value);
        // bit 4 is set in the operational state alone, whatever the state's code
        if (value[4]) begin
          break;
        end
        if (cycle - start > SYNC_TIMEOUT_CYCLES) begin
          logic [31:0] link_0;
          logic [31:0] link_1;
          spi_read(16'h0030, link_0);
          spi_read(16'h0031, link_1);
          fail($sformatf("group %0d not operational after %0d cycles (GROUP_STATUS 0x%08h, LINK_STATUS 0x%08h 0x%08h)",
                         g, cycle - start, value, link_0, link_1));
        end
        repeat (5000) @(posedge clk);
      end
      $display("group %0d operational at cycle %0d", g, cycle);
    end

    // the announced active set reaches the merge one frame later
    repeat (2 * 128 * LINE_BYTES * 2 * bus_links) @(posedge clk);

    worst = 0;
    for (int n = 0; n < 64; n++) begin
      count[n] = 0;
    end
    for (int c = 0; c < sent_count; c++) begin
      seen = 0;
      written = 0;
      pending = c;
      pending_case = c % cell_count;
      if (load == 0 ? c % 2 == 1 : c % 4 == 1) begin
        take_frame_start();
      end
      send_cell(c % cell_count);
      start = cycle;
      while (!written) begin
        @(posedge clk);
        if (cycle - start > CELL_TIMEOUT_CYCLES) begin
          fail($sformatf("cell %0d %s", c, seen ? "never written into the receive cell buffer"
                                                 : "not seen at the framer input register"));
        end
      end
      pending = -1;
      $display("cell %0d link %0d latency %0d cycles", c, start_link, latency[c]);
      if (latency[c] > worst) begin
        worst = latency[c];
      end
      count[latency[c] < 64 ? latency[c] : 63]++;
      // with load the gap varies, so the cells take both links and every position
      repeat (GAP_CYCLES + (load == 0 ? 0 : (c * 97) % 1000)) @(posedge clk);
    end

    start = cycle;
    while (received < sent_count) begin
      @(posedge clk);
      if (cycle - start > CELL_TIMEOUT_CYCLES) begin
        fail($sformatf("utopia receive: %0d of %0d cells", received, sent_count));
      end
    end

    for (int n = 0; n < 64; n++) begin
      if (count[n] != 0) begin
        $display("latency %0d cycles: %0d cells", n, count[n]);
      end
    end
    $display("maximum latency %0d cycles over %0d cells", worst, sent_count);
    if (worst > limit) begin
      fail($sformatf("latency %0d cycles above the limit of %0d", worst, limit));
    end
    $display("LATENCY PASS %0d cycles (limit %0d)", worst, limit);
    $finish;
  end

endmodule
