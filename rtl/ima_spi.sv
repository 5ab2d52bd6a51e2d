module ima_spi
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic                        spi_sck,
  input logic                        spi_cs_n,
  input logic                        spi_mosi,
  output logic                       spi_miso,
  output logic [NUM_LINKS-1:0]       cfg_link_en,
  output logic [NUM_LINKS-1:0][2:0]  cfg_link_group,
  output logic [MAX_GROUPS-1:0]      cfg_group_en,
  output logic [MAX_GROUPS-1:0][7:0] cfg_ima_id,
  output logic [MAX_GROUPS-1:0][2:0] cfg_min_links,
  output logic [4:0]                 cfg_utp_base,
  output logic [15:0]                cfg_watchdog,
  output logic [7:0]                 cfg_max_delay,
  output logic                       utp_if_reset,
  input logic [NUM_LINKS-1:0][31:0]  st_link,
  input logic [MAX_GROUPS-1:0][31:0] st_group,
  input logic                        mbist_done,
  input logic [11:0]                 mbist_fail,
  output logic                       cnt_rd_req,
  output logic [7:0]                 cnt_rd_addr,
  input logic                        cnt_rd_valid,
  input logic [31:0]                 cnt_rd_data,
  input logic                        cnt_ready
);

  localparam logic [31:0] CHIP_ID = 32'h1A1A_0001;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [15:0] ADDRESS_CHIP_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_WATCHDOG = 16'h0003;
  localparam logic [15:0] ADDRESS_MAX_DELAY = 16'h0004;
  localparam logic [12:0] BLOCK_GROUP_CFG = 13'h0002;
  localparam logic [12:0] BLOCK_LINK_CFG = 13'h0004;
  localparam logic [12:0] BLOCK_LINK_STATUS = 13'h0006;
  localparam logic [12:0] BLOCK_GROUP_STATUS = 13'h0008;
  localparam logic [7:0] BLOCK_COUNTERS = 8'h01;
  localparam logic [4:0] RESET_PULSE_LAST = 5'd31;

  logic        sck_sync;
  logic        cs_n_sync;
  logic        mosi_sync;
  logic        sck_previous;
  logic        sck_rise;

  logic [6:0]  bit_count;
  logic [17:0] shift;
  logic [18:0] incoming;
  logic [7:0]  command;
  logic [15:0] address;
  logic [15:0] next_address;
  logic [31:0] register_value;
  logic        next_is_counter;
  logic [31:0] read_data;
  logic        read_ready;
  logic        counter_wait;
  logic        write_strobe;
  logic        miso_next;
  logic [4:0]  reset_count;

  logic [MAX_GROUPS-1:0]      group_en;
  logic [MAX_GROUPS-1:0][7:0] ima_id;
  logic [MAX_GROUPS-1:0][2:0] min_links;

  ima_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({spi_sck, spi_cs_n, spi_mosi}),
    .q     ({sck_sync, cs_n_sync, mosi_sync})
  );

  assign sck_rise = sck_sync & !sck_previous;
  assign incoming = {shift, mosi_sync};
  assign next_address = incoming[15:0];
  assign next_is_counter = (next_address[15:8] == BLOCK_COUNTERS);
  assign write_strobe = sck_rise & !cs_n_sync & (bit_count == 7'd55) & (command == COMMAND_WRITE);

  // frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sck_previous <= 1'b0;
      bit_count <= '0;
      shift <= '0;
      command <= '0;
      address <= '0;
    end else begin
      sck_previous <= sck_sync;
      if (cs_n_sync) begin
        bit_count <= '0;
      end else if (sck_rise) begin
        shift <= incoming[17:0];
        if (bit_count != 7'd64) begin
          bit_count <= bit_count + 7'd1;
        end
        if (bit_count == 7'd7) begin
          command <= incoming[7:0];
        end
        if (bit_count == 7'd23) begin
          address <= next_address;
        end
      end
    end
  end

  // read value
  always_comb begin
    register_value = '0;
    if (next_address == ADDRESS_CHIP_ID) begin
      register_value = CHIP_ID;
    end else if (next_address == ADDRESS_CONTROL) begin
      register_value = {19'd0, cfg_utp_base, 7'd0, utp_if_reset};
    end else if (next_address == ADDRESS_STATUS) begin
      register_value = {4'd0, mbist_fail, 14'd0, mbist_done, cnt_ready};
    end else if (next_address == ADDRESS_WATCHDOG) begin
      register_value = {16'd0, cfg_watchdog};
    end else if (next_address == ADDRESS_MAX_DELAY) begin
      register_value = {24'd0, cfg_max_delay};
    end else if (next_address[15:3] == BLOCK_GROUP_CFG) begin
      register_value = {13'd0, cfg_min_links[next_address[2:0]], cfg_ima_id[next_address[2:0]],
                        7'd0, cfg_group_en[next_address[2:0]]};
    end else if (next_address[15:3] == BLOCK_LINK_CFG) begin
      register_value = {25'd0, cfg_link_group[next_address[2:0]], 3'd0, cfg_link_en[next_address[2:0]]};
    end else if (next_address[15:3] == BLOCK_LINK_STATUS) begin
      register_value = st_link[next_address[2:0]];
    end else if (next_address[15:3] == BLOCK_GROUP_STATUS) begin
      register_value = st_group[next_address[2:0]];
    end
  end

  // read data and counter request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      read_ready <= 1'b0;
      counter_wait <= 1'b0;
      cnt_rd_req <= 1'b0;
      cnt_rd_addr <= '0;
    end else begin
      cnt_rd_req <= 1'b0;
      if (!cs_n_sync && sck_rise && bit_count == 7'd23 && command == COMMAND_READ) begin
        if (!next_is_counter) begin
          read_data <= register_value;
          read_ready <= 1'b1;
          counter_wait <= 1'b0;
        end else begin
          read_data <= '0;
          read_ready <= 1'b0;
          counter_wait <= cnt_ready;
          cnt_rd_req <= cnt_ready;
          cnt_rd_addr <= next_address[7:0];
        end
      end else if (counter_wait && cnt_rd_valid) begin
        read_data <= cnt_rd_data;
        read_ready <= 1'b1;
        counter_wait <= 1'b0;
      end
    end
  end

  // miso changes after every detected rising edge of sck
  always_comb begin
    miso_next = 1'b0;
    if (command == COMMAND_READ) begin
      if (bit_count == 7'd30) begin
        miso_next = read_ready;
      end else if (bit_count >= 7'd31 && bit_count <= 7'd62) begin
        miso_next = read_data[5'(7'd62 - bit_count)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (cs_n_sync) begin
      spi_miso <= 1'b0;
    end else if (sck_rise) begin
      spi_miso <= miso_next;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_link_en <= '0;
      cfg_link_group <= '0;
      cfg_utp_base <= '0;
      cfg_watchdog <= 16'd4096;
      cfg_max_delay <= 8'd120;
    end else if (write_strobe) begin
      if (address == ADDRESS_CONTROL) begin
        cfg_utp_base <= incoming[12:8];
      end
      if (address == ADDRESS_WATCHDOG) begin
        cfg_watchdog <= incoming[15:0];
      end
      if (address == ADDRESS_MAX_DELAY) begin
        cfg_max_delay <= incoming[7:0];
      end
      if (address[15:3] == BLOCK_LINK_CFG) begin
        cfg_link_en[address[2:0]] <= incoming[0];
        cfg_link_group[address[2:0]] <= incoming[6:4];
      end
    end
  end

  for (genvar g = 0; g < MAX_GROUPS; g++) begin : group
    if (g < NUM_GROUPS) begin : built
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_en[g] <= 1'b0;
          ima_id[g] <= '0;
          min_links[g] <= 3'd1;
        end else if (write_strobe && address == {BLOCK_GROUP_CFG, 3'(g)}) begin
          group_en[g] <= incoming[0];
          ima_id[g] <= incoming[15:8];
          min_links[g] <= incoming[18:16];
        end
      end
    end else begin : tied
      assign group_en[g] = 1'b0;
      assign ima_id[g] = '0;
      assign min_links[g] = '0;
    end
  end

  assign cfg_group_en = group_en;
  assign cfg_ima_id = ima_id;
  assign cfg_min_links = min_links;

  // utopia interface reset pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      utp_if_reset <= 1'b0;
      reset_count <= '0;
    end else if (write_strobe && address == ADDRESS_CONTROL && incoming[0]) begin
      utp_if_reset <= 1'b1;
      reset_count <= RESET_PULSE_LAST;
    end else if (utp_if_reset) begin
      if (reset_count == 5'd0) begin
        utp_if_reset <= 1'b0;
      end else begin
        reset_count <= reset_count - 5'd1;
      end
    end
  end

endmodule
