module ima_rx_delineation
  import ima_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 rx_strobe,
  input logic                 rx_valid,
  input logic [7:0]           rx_data,
  input logic [2:0]           rx_link,
  input logic                 rx_alarm,
  input logic [NUM_LINKS-1:0] cfg_link_en,
  output logic                byte_write,
  output logic                byte_abort,
  output logic [2:0]          byte_link,
  output logic [5:0]          byte_index,
  output logic [63:0]         byte_word,
  output logic [1:0]          byte_class,
  output logic                byte_crc_good,
  output logic                byte_hec_error,
  output logic                byte_ocd,
  output logic                byte_cell,
  output logic [NUM_LINKS-1:0] lk_delin,
  output logic [NUM_LINKS-1:0] lk_alarm
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;
  localparam logic [2:0] ALPHA = 3'd7;
  localparam logic [2:0] DELTA = 3'd6;
  localparam logic [5:0] HEC_INDEX = 6'd4;
  localparam logic [5:0] LAST_INDEX = 6'd52;

  localparam logic [1:0] CLASS_USER = 2'd1;
  localparam logic [1:0] CLASS_OAM = 2'd2;
  localparam logic [1:0] CLASS_IDLE = 2'd3;

  function automatic logic [7:0] hec_of(input logic [31:0] header);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc ^ 8'h55;
  endfunction

  function automatic logic [9:0] crc10_of(input logic [9:0] crc_in, input logic [7:0] data);
    logic [9:0] crc;
    logic feedback;
    crc = crc_in;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[9] ^ data[i];
      crc = {crc[8:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 10'h233;
      end
    end
    return crc;
  endfunction

  function automatic logic [1:0] class_of(input logic [31:0] header);
    if (header[31:1] == 31'd0) begin
      return CLASS_IDLE;
    end
    if (header == 32'h0000000B) begin
      return CLASS_OAM;
    end
    return CLASS_USER;
  endfunction

  // per-link context
  typedef struct packed {
    logic [55:0] window;
    logic [5:0]  index;
    logic [1:0]  state;
    logic [2:0]  count;
    logic [42:0] scrambler;
    logic [9:0]  crc;
    logic [1:0]  cell_class;
    logic        write;
    logic        alarm;
  } context_t;

  context_t [NUM_LINKS-1:0] link_context;
  context_t current;
  context_t next;

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_link
    ima_rx_context #(
      .WIDTH   ($bits(context_t))
    ) u_context (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (rx_strobe && rx_link == 3'(l)),
      .d       (next),
      .q       (link_context[l])
    );

    assign lk_delin[l] = link_context[l].state == SYNC;
    assign lk_alarm[l] = link_context[l].alarm;
  end

  // selected link
  logic [55:0] window;
  logic [5:0]  index;
  logic [1:0]  state;
  logic [2:0]  count;
  logic [42:0] scrambler;
  logic        kill;
  logic        hec_match;
  logic        payload;
  logic [7:0]  clear_byte;
  logic [9:0]  crc_update;
  logic [7:0]  shift_byte;

  assign current = link_context[rx_link];
  assign window = current.window;
  assign index = current.index;
  assign state = current.state;
  assign count = current.count;
  assign scrambler = current.scrambler;

  assign kill = rx_alarm || !cfg_link_en[rx_link];
  assign hec_match = hec_of(window[31:0]) == rx_data;
  assign payload = state != HUNT && index > HEC_INDEX;
  assign clear_byte = rx_data ^ scrambler[42:35];
  assign crc_update = crc10_of(index == HEC_INDEX + 6'd1 ? 10'd0 : current.crc, clear_byte);
  assign shift_byte = payload ? clear_byte : rx_data;

  // delineation and descrambling
  logic abort;
  logic hec_error;
  logic ocd;
  logic cell_found;

  always_comb begin
    next = current;
    next.alarm = rx_alarm;
    abort = 1'b0;
    hec_error = 1'b0;
    ocd = 1'b0;
    cell_found = 1'b0;

    if (kill) begin
      next.state = HUNT;
      next.count = '0;
      next.write = 1'b0;
      abort = state == SYNC;
    end else if (rx_valid) begin
      next.window = {window[47:0], shift_byte};
      if (payload) begin
        next.scrambler = {scrambler[34:0], rx_data};
        next.crc = crc_update;
      end

      if (state == HUNT) begin
        if (hec_match) begin
          next.state = PRESYNC;
          next.count = '0;
          next.index = HEC_INDEX + 6'd1;
        end
      end else if (index == HEC_INDEX) begin
        next.index = index + 6'd1;
        next.cell_class = class_of(window[31:0]);
        next.write = 1'b0;
        if (hec_match) begin
          next.count = count + 3'd1;
          if (state == SYNC) begin
            next.count = '0;
            next.write = next.cell_class != CLASS_IDLE;
            cell_found = 1'b1;
          end else if (count == DELTA - 3'd1) begin
            next.state = SYNC;
            next.count = '0;
            next.write = next.cell_class != CLASS_IDLE;
            cell_found = 1'b1;
          end
        end else if (state == SYNC) begin
          // a dropped cell would shift every later frame position, so it is handled as an abort
          hec_error = 1'b1;
          abort = 1'b1;
          next.count = count + 3'd1;
          if (count == ALPHA - 3'd1) begin
            next.state = HUNT;
            next.count = '0;
            ocd = 1'b1;
          end
        end else begin
          next.state = HUNT;
          next.count = '0;
        end
      end else if (index == LAST_INDEX) begin
        next.index = '0;
      end else begin
        next.index = index + 6'd1;
      end
    end
  end

  // stage register toward word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_write <= 1'b0;
      byte_abort <= 1'b0;
      byte_link <= '0;
      byte_index <= '0;
      byte_word <= '0;
      byte_class <= '0;
      byte_crc_good <= 1'b0;
      byte_hec_error <= 1'b0;
      byte_ocd <= 1'b0;
      byte_cell <= 1'b0;
    end else begin
      byte_write <= rx_strobe && rx_valid && !kill && payload && current.write;
      byte_abort <= rx_strobe && abort;
      byte_hec_error <= rx_strobe && hec_error;
      byte_ocd <= rx_strobe && ocd;
      byte_cell <= rx_strobe && cell_found;
      if (rx_strobe) begin
        byte_link <= rx_link;
        byte_index <= index;
        byte_word <= {window, shift_byte};
        byte_class <= current.cell_class;
        byte_crc_good <= crc_update == 10'd0;
      end
    end
  end

endmodule
