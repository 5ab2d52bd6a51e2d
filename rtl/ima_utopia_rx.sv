module ima_utopia_rx
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                  utp_clk,
  input logic                  rst_utp_n,
  input logic [4:0]            cfg_utp_base,
  input logic [MAX_GROUPS-1:0] cfg_group_en,
  output logic [7:0]           utp_rx_data,
  output logic                 utp_rx_soc,
  output logic                 utp_rx_data_oe,
  output logic                 utp_rx_clav,
  output logic                 utp_rx_clav_oe,
  input logic                  utp_rx_enb_n,
  input logic [4:0]            utp_rx_addr,
  input logic [MAX_GROUPS-1:0] rcb_avail,
  output logic                 rcb_rd,
  output logic [2:0]           rcb_group,
  output logic [3:0]           rcb_word,
  input logic [31:0]           rcb_data,
  output logic                 rcb_done
);

  localparam int LAST_BYTE = 52;
  localparam int LAST_WORD = 2 * CELL_WORDS - 1;

  // configuration is static while the interface carries traffic
  logic [4:0]            base;
  logic [MAX_GROUPS-1:0] enabled;

  ima_sync #(
    .WIDTH (5 + MAX_GROUPS)
  ) u_sync_config (
    .clk   (utp_clk),
    .rst_n (rst_utp_n),
    .d     ({cfg_utp_base, cfg_group_en}),
    .q     ({base, enabled})
  );

  // address decode
  logic [5:0] offset;
  logic [2:0] addressed;
  logic       hit;

  assign offset = {1'b0, utp_rx_addr} - {1'b0, base};
  assign addressed = offset[2:0];
  assign hit = utp_rx_addr != 5'h1f && offset < 6'(NUM_GROUPS) && enabled[addressed];

  // header and hec of each group's next cell
  logic [NUM_GROUPS-1:0]       head_valid;
  logic [NUM_GROUPS-1:0][39:0] head;

  logic head_ready;

  always_comb begin
    head_ready = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (addressed == 3'(g)) begin
        head_ready = head_valid[g];
      end
    end
  end

  // transfer state
  logic        selectable;
  logic [2:0]  select_group;
  logic        active;
  logic [2:0]  group;
  logic [5:0]  count;
  logic [31:0] shift;
  logic [3:0]  word;
  logic        popped;
  logic        drop;

  logic transfer_read;
  logic start;
  logic advance;
  logic finish;
  logic stop;
  logic retire;
  logic select_ready;

  always_comb begin
    select_ready = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (select_group == 3'(g)) begin
        select_ready = head_valid[g];
      end
    end
  end

  assign transfer_read = active && count[1:0] == 2'd3 && count < 6'(LAST_BYTE - 4);
  assign start = selectable && !utp_rx_enb_n && select_ready;
  assign finish = active && count == 6'(LAST_BYTE);
  assign stop = active && !finish && utp_rx_enb_n;
  assign advance = active && !finish && !utp_rx_enb_n;
  assign retire = drop || (transfer_read && word == 4'(LAST_WORD));

  // head fetch in cycles the transfer leaves free
  // the head of a group's next cell is fetched while its current cell goes out, so clav can
  // announce the next cell during the transfer
  logic                  fetch_busy;
  logic [2:0]            fetch_group;
  logic [NUM_GROUPS-1:0] fetching;
  logic [NUM_GROUPS-1:0] fetch_wanted;
  logic                  fetch_any;
  logic [2:0]            fetch_next;
  logic                  fetch_read;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      fetch_wanted[g] = rcb_avail[g] && !head_valid[g] && !fetching[g];
    end
    fetch_any = fetch_wanted != '0;
    fetch_next = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (fetch_wanted[g]) begin
        fetch_next = 3'(g);
      end
    end
  end

  assign fetch_read = !transfer_read && !drop && !start && (fetch_busy || fetch_any);

  // read port
  // a cell cut short is freed by a read of its last word, whose data is not used
  always_comb begin
    rcb_group = fetch_busy ? fetch_group : fetch_next;
    if (start) begin
      rcb_group = select_group;
    end else if (transfer_read || drop) begin
      rcb_group = group;
    end
  end

  assign rcb_rd = transfer_read || fetch_read || drop;
  assign rcb_word = transfer_read ? word : (drop ? 4'(LAST_WORD) : {3'd0, fetch_busy});
  assign rcb_done = start;

  // returning read data
  logic       returned_transfer;
  logic       returned_head;
  logic       returned_second;
  logic [2:0] returned_group;

  always_ff @(posedge utp_clk or negedge rst_utp_n) begin
    if (!rst_utp_n) begin
      returned_transfer <= 1'b0;
      returned_head <= 1'b0;
      returned_second <= 1'b0;
      returned_group <= '0;
      fetch_busy <= 1'b0;
      fetch_group <= '0;
    end else begin
      returned_transfer <= transfer_read;
      returned_head <= fetch_read;
      returned_second <= fetch_busy;
      returned_group <= rcb_group;
      if (fetch_read) begin
        fetch_busy <= !fetch_busy;
        fetch_group <= rcb_group;
      end
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_head
    always_ff @(posedge utp_clk or negedge rst_utp_n) begin
      if (!rst_utp_n) begin
        head_valid[g] <= 1'b0;
        fetching[g] <= 1'b0;
        head[g] <= '0;
      end else begin
        if (fetch_read && !fetch_busy && rcb_group == 3'(g)) begin
          fetching[g] <= 1'b1;
        end
        if (returned_head && returned_group == 3'(g)) begin
          if (returned_second) begin
            head[g][7:0] <= rcb_data[31:24];
            head_valid[g] <= 1'b1;
            fetching[g] <= 1'b0;
          end else begin
            head[g][39:8] <= rcb_data;
          end
        end
        if (start && select_group == 3'(g)) begin
          head_valid[g] <= 1'b0;
        end
      end
    end
  end

  // poll answer, selection and cell transfer
  logic [39:0] select_head;

  always_comb begin
    select_head = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (select_group == 3'(g)) begin
        select_head = head[g];
      end
    end
  end

  always_ff @(posedge utp_clk or negedge rst_utp_n) begin
    if (!rst_utp_n) begin
      utp_rx_clav <= 1'b0;
      utp_rx_clav_oe <= 1'b0;
      utp_rx_data <= '0;
      utp_rx_soc <= 1'b0;
      utp_rx_data_oe <= 1'b0;
      selectable <= 1'b0;
      select_group <= '0;
      active <= 1'b0;
      group <= '0;
      count <= '0;
      shift <= '0;
      word <= '0;
      popped <= 1'b0;
      drop <= 1'b0;
    end else begin
      utp_rx_clav <= hit && head_ready;
      utp_rx_clav_oe <= hit;
      selectable <= hit && utp_rx_enb_n;
      select_group <= addressed;
      drop <= stop && !popped && !retire;
      if (retire) begin
        popped <= 1'b1;
      end

      if (start) begin
        active <= 1'b1;
        group <= select_group;
        count <= '0;
        utp_rx_data <= select_head[39:32];
        utp_rx_soc <= 1'b1;
        utp_rx_data_oe <= 1'b1;
        shift <= select_head[31:0];
        word <= 4'd2;
        popped <= 1'b0;
      end else if (advance) begin
        count <= count + 6'd1;
        utp_rx_soc <= 1'b0;
        if (returned_transfer) begin
          utp_rx_data <= rcb_data[31:24];
          shift <= {rcb_data[23:0], 8'd0};
        end else begin
          utp_rx_data <= shift[31:24];
          shift <= {shift[23:0], 8'd0};
        end
      end else if (finish || stop) begin
        active <= 1'b0;
        utp_rx_data <= '0;
        utp_rx_soc <= 1'b0;
        utp_rx_data_oe <= 1'b0;
      end
      if (transfer_read) begin
        word <= word + 4'd1;
      end
    end
  end

endmodule
