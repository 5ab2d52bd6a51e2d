module ima_tx_link
  import ima_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       scan_en,
  input logic                       tx_req_strobe,
  input logic [2:0]                 tx_req_link,
  output logic [7:0]                tx_byte,
  input logic [NUM_LINKS-1:0]       cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0]  cfg_link_group,
  input logic [MAX_GROUPS-1:0][7:0] cfg_ima_id,
  input logic [NUM_LINKS-1:0][2:0]  ne_tx_state,
  input logic [NUM_LINKS-1:0][2:0]  ne_rx_state,
  input logic [NUM_LINKS-1:0][1:0]  ne_rx_defect,
  input logic [MAX_GROUPS-1:0][3:0] ne_group_state,
  input logic [MAX_GROUPS-1:0][7:0] grp_scci,
  output logic                      nc_req,
  output logic [2:0]                nc_link,
  input logic                       nc_rsp_valid,
  input logic [2:0]                 nc_rsp_link,
  input logic [2:0]                 nc_rsp_type,
  input logic [5:0]                 nc_rsp_slot,
  input logic [14:0]                nc_rsp_pos,
  input logic [2:0]                 nc_rsp_lsi,
  input logic [NUM_LINKS-1:0]       nc_rsp_active,
  output logic                      tq_rd_req,
  output logic [7:0]                tq_rd_addr,
  input logic                       tq_rd_valid,
  input logic [63:0]                tq_rd_data,
  output logic                      tq_free,
  output logic [5:0]                tq_free_slot,
  output logic [NUM_LINKS-1:0]      ev_tx_cell
);

  localparam logic [7:0] OAM_LABEL = 8'h03;
  localparam logic [7:0] FILL_BYTE = 8'h6A;
  localparam logic [7:0] HEC_COSET = 8'h55;
  localparam logic [7:0] OAM_HEADER_LAST = 8'h0B;
  localparam logic [7:0] IDLE_HEADER_LAST = 8'h01;
  localparam logic [2:0] WORD_NONE = 3'd7;

  typedef struct packed {
    logic [5:0]           byte_count;
    logic [2:0]           cell_type;
    logic [5:0]           slot;
    logic [14:0]          pos;
    logic [2:0]           lsi;
    logic [NUM_LINKS-1:0] active;
    logic                 stuff_due;
    logic [42:0]          scramble;
    logic [7:0]           hec;
    logic [9:0]           crc;
    logic [63:0]          word_now;
  } cell_t;

  typedef struct packed {
    logic [2:0]           cell_type;
    logic [5:0]           slot;
    logic [14:0]          pos;
    logic [2:0]           lsi;
    logic [NUM_LINKS-1:0] active;
  } descriptor_t;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ data[i]) ? 8'h07 : 8'h00);
    end
    crc8_byte = value;
  endfunction

  function automatic logic [9:0] crc10_byte(input logic [9:0] crc, input logic [7:0] data);
    logic [9:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      value = {value[8:0], 1'b0} ^ ((value[9] ^ data[i]) ? 10'h233 : 10'h000);
    end
    crc10_byte = value;
  endfunction

  function automatic logic [9:0] crc10_pad(input logic [9:0] crc);
    logic [9:0] value;
    value = crc;
    for (int i = 0; i < 6; i++) begin
      value = {value[8:0], 1'b0} ^ (value[9] ? 10'h233 : 10'h000);
    end
    crc10_pad = value;
  endfunction

  // per-link contexts
  cell_t       [NUM_LINKS-1:0] link_cell;
  descriptor_t [NUM_LINKS-1:0] link_next;
  logic [NUM_LINKS-1:0]        next_valid;
  logic [NUM_LINKS-1:0]        requested;
  logic [NUM_LINKS-1:0][31:0]  header;
  logic [NUM_LINKS-1:0]        header_valid;
  logic [NUM_LINKS-1:0]        header_issued;
  logic [NUM_LINKS-1:0][63:0]  word_next;
  logic [NUM_LINKS-1:0]        word_next_valid;
  logic [NUM_LINKS-1:0]        word_one_issued;
  logic [NUM_LINKS-1:0]        word_inflight;
  logic [NUM_LINKS-1:0][2:0]   fetch_word;

  // word fetch state
  logic [NUM_LINKS-1:0] need_current;
  logic [NUM_LINKS-1:0] need_header;
  logic [NUM_LINKS-1:0] need_word_one;
  logic [NUM_LINKS-1:0] need;
  logic [15:0]          need_rotated;
  logic [2:0]           issue_step;
  logic [2:0]           turn;
  logic                 issue;
  logic [2:0]           issue_link;
  logic                 issue_current;
  logic                 issue_header;
  logic                 issue_word_one;
  logic [7:0]           issue_address;
  logic                 issue_last;
  logic [5:0]           issue_slot;

  // request stage
  logic       stage_valid;
  logic [2:0] stage_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_link <= '0;
    end else begin
      stage_valid <= tx_req_strobe;
      stage_link <= tx_req_link;
    end
  end

  // byte engine
  cell_t       current;
  descriptor_t pending;
  cell_t       engine_cell;
  logic        engine_consume;
  logic        engine_copy;
  logic        engine_flush;
  logic        engine_request;
  logic        engine_last;
  logic [2:0]  engine_fetch_word;
  logic        word_one_taken;
  logic        cell_start;
  logic        start_stuff;
  logic        start_next;
  logic [2:0]  group;
  logic [7:0]  line_byte;
  logic [7:0]  payload;
  logic [7:0]  payload_index;
  logic [7:0]  link_info;
  logic [2:0]  info_tx_state;
  logic [9:0]  crc_final;

  always_comb begin
    current = link_cell[stage_link];
    word_one_taken = word_one_issued[stage_link] || (issue && issue_link == stage_link && issue_word_one);
    pending = link_next[stage_link];
    group = cfg_link_group[stage_link];
    engine_cell = current;
    engine_fetch_word = fetch_word[stage_link];
    engine_consume = 1'b0;
    engine_copy = 1'b0;
    engine_flush = 1'b0;
    engine_request = 1'b0;
    engine_last = current.byte_count == 6'd52;
    line_byte = '0;
    payload = FILL_BYTE;
    link_info = '0;
    info_tx_state = '0;
    crc_final = crc10_pad(current.crc);

    // cell start
    cell_start = current.byte_count == 6'd0;
    start_stuff = cell_start && current.stuff_due;
    start_next = cell_start && !current.stuff_due && next_valid[stage_link]
                 && (pending.cell_type != CT_USER || header_valid[stage_link]);
    if (start_stuff) begin
      // the stuff cell repeats the ICP just sent and takes no frame position
      engine_cell.cell_type = CT_STUFF;
      engine_cell.stuff_due = 1'b0;
    end else if (start_next) begin
      engine_consume = 1'b1;
      engine_cell.cell_type = pending.cell_type;
      engine_cell.slot = pending.slot;
      engine_cell.pos = pending.pos;
      engine_cell.lsi = pending.lsi;
      engine_cell.active = pending.active;
      engine_cell.stuff_due = pending.cell_type == CT_ICP && pending.lsi == 3'd0;
      engine_fetch_word = WORD_NONE;
      if (pending.cell_type == CT_USER) begin
        engine_fetch_word = word_one_taken ? 3'd2 : 3'd1;
      end
      // a buffered word that is not word one of this cell is stale, and copying it would send the
      // cell one word late, so it is dropped here
      engine_flush = pending.cell_type != CT_USER || !word_one_taken;
    end else if (cell_start) begin
      // an idle cell keeps the line delineated when no descriptor has arrived in time
      engine_cell.cell_type = CT_IDLE;
    end
    if (cell_start) begin
      engine_cell.crc = '0;
      engine_request = !requested[stage_link] && !(next_valid[stage_link] && !start_next);
    end

    // header and HEC
    if (current.byte_count < 6'd4) begin
      if (engine_cell.cell_type == CT_USER) begin
        line_byte = header[stage_link][8 * (3 - int'(current.byte_count[1:0])) +: 8];
      end else if (current.byte_count == 6'd3) begin
        line_byte = engine_cell.cell_type == CT_IDLE ? IDLE_HEADER_LAST : OAM_HEADER_LAST;
      end
      engine_cell.hec = crc8_byte(cell_start ? 8'd0 : current.hec, line_byte);
    end else if (current.byte_count == 6'd4) begin
      line_byte = current.hec ^ HEC_COSET;
    end

    // payload before scrambling
    payload_index = {2'd0, current.byte_count} - 8'd5;
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (payload_index == 8'(12 + l) && cfg_link_en[l] && cfg_link_group[l] == group) begin
        if (current.active[l]) begin
          info_tx_state = LS_ACTIVE;
        end else if (ne_tx_state[l] == LS_ACTIVE) begin
          info_tx_state = LS_USABLE;
        end else begin
          info_tx_state = ne_tx_state[l];
        end
        link_info = {info_tx_state, ne_rx_state[l], ne_rx_defect[l]};
      end
    end
    case (current.cell_type)
      CT_USER: begin
        payload = current.word_now[8 * (7 - payload_index[2:0]) +: 8];
      end
      CT_ICP, CT_STUFF: begin
        case (payload_index)
          8'd0: payload = OAM_LABEL;
          8'd1: payload = {1'b1, 4'd0, stage_link};
          8'd2: payload = current.pos[14:7];
          8'd3: payload = {1'b0, current.pos[6:0]};
          8'd4: payload = {5'd0, current.lsi};
          8'd5: payload = grp_scci[group];
          8'd6: payload = cfg_ima_id[group];
          8'd7: payload = {ne_group_state[group], 2'd0, 2'd3};
          8'd44: payload = FILL_BYTE;
          8'd46: payload = {6'd0, crc_final[9:8]};
          8'd47: payload = current.crc[7:0];
          default: payload = link_info;
        endcase
      end
      CT_FILLER: begin
        case (payload_index)
          8'd0: payload = OAM_LABEL;
          8'd1: payload = {4'd0, 1'b0, stage_link};
          8'd46: payload = {6'd0, crc_final[9:8]};
          8'd47: payload = current.crc[7:0];
          default: payload = FILL_BYTE;
        endcase
      end
      default: begin
        payload = FILL_BYTE;
      end
    endcase

    // scrambling and CRC-10
    if (current.byte_count > 6'd4) begin
      line_byte = payload ^ current.scramble[42:35];
      engine_cell.scramble = {current.scramble[34:0], line_byte};
      if (payload_index < 8'd46) begin
        engine_cell.crc = crc10_byte(current.crc, payload);
      end else if (payload_index == 8'd46) begin
        engine_cell.crc = crc_final;
      end
    end

    // word buffer
    if (engine_cell.cell_type == CT_USER && current.byte_count[2:0] == 3'd4 && current.byte_count < 6'd45) begin
      engine_copy = 1'b1;
      engine_cell.word_now = word_next[stage_link];
    end

    engine_cell.byte_count = engine_last ? 6'd0 : current.byte_count + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_byte <= '0;
      nc_req <= 1'b0;
      nc_link <= '0;
      ev_tx_cell <= '0;
    end else begin
      nc_req <= stage_valid && engine_request;
      ev_tx_cell <= '0;
      if (stage_valid) begin
        tx_byte <= line_byte;
        nc_link <= stage_link;
        ev_tx_cell[stage_link] <= engine_last;
      end
    end
  end

  // word fetch from the transmit queue, one link per cycle in turn
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      need_current[l] = fetch_word[l] != WORD_NONE && !word_next_valid[l] && !word_inflight[l];
      need_word_one[l] = fetch_word[l] == WORD_NONE && next_valid[l] && link_next[l].cell_type == CT_USER
                         && !word_one_issued[l] && !word_next_valid[l] && !word_inflight[l];
      need_header[l] = next_valid[l] && link_next[l].cell_type == CT_USER && !header_issued[l] && !header_valid[l]
                       && (link_cell[l].byte_count > 6'd3 || link_cell[l].cell_type != CT_USER);
      need[l] = need_current[l] || need_word_one[l] || need_header[l];
    end
    need_rotated = {need, need} >> turn;
    issue = 1'b0;
    issue_step = '0;
    for (int step = NUM_LINKS - 1; step >= 0; step--) begin
      if (need_rotated[step]) begin
        issue = 1'b1;
        issue_step = 3'(step);
      end
    end
    issue_link = turn + issue_step;
    issue_current = need_current[issue_link];
    issue_header = !issue_current && need_header[issue_link];
    issue_word_one = !issue_current && !issue_header;
    if (issue_current) begin
      issue_slot = link_cell[issue_link].slot;
      issue_address = 8'(link_cell[issue_link].slot * 7) + {5'd0, fetch_word[issue_link]};
    end else begin
      issue_slot = link_next[issue_link].slot;
      issue_address = 8'(link_next[issue_link].slot * 7) + {7'd0, issue_word_one};
    end
    issue_last = issue_current && fetch_word[issue_link] == 3'(CELL_WORDS - 1);
  end

  // read tags follow the fixed latency of the queue
  logic [3:0]      tag_valid;
  logic [3:0][2:0] tag_link;
  logic [3:0]      tag_header;
  logic [3:0]      tag_last;
  logic [3:0][5:0] tag_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      tq_rd_req <= 1'b0;
      tq_rd_addr <= '0;
      tag_valid <= '0;
      tag_link <= '0;
      tag_header <= '0;
      tag_last <= '0;
      tag_slot <= '0;
      tq_free <= 1'b0;
      tq_free_slot <= '0;
    end else begin
      tq_rd_req <= issue;
      if (issue) begin
        tq_rd_addr <= issue_address;
        turn <= issue_link + 3'd1;
      end
      tag_valid <= {tag_valid[2:0], issue};
      tag_link <= {tag_link[2:0], issue_link};
      tag_header <= {tag_header[2:0], issue_header};
      tag_last <= {tag_last[2:0], issue_last};
      tag_slot <= {tag_slot[2:0], issue_slot};
      tq_free <= tq_rd_valid && tag_valid[3] && tag_last[3];
      tq_free_slot <= tag_slot[3];
    end
  end

  // context registers, each group clocked only when it is written
  logic [NUM_LINKS-1:0] engine_hit;
  logic [NUM_LINKS-1:0] response_hit;
  logic [NUM_LINKS-1:0] header_hit;
  logic [NUM_LINKS-1:0] word_hit;
  logic [NUM_LINKS-1:0] issue_hit;
  logic [NUM_LINKS-1:0] flag_hit;
  logic [NUM_LINKS-1:0] cell_clock;
  logic [NUM_LINKS-1:0] next_clock;
  logic [NUM_LINKS-1:0] header_clock;
  logic [NUM_LINKS-1:0] word_clock;
  logic [NUM_LINKS-1:0] flag_clock;
  descriptor_t          response;

  assign response = '{cell_type: nc_rsp_type, slot: nc_rsp_slot, pos: nc_rsp_pos, lsi: nc_rsp_lsi,
                      active: nc_rsp_active};

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_context
    assign engine_hit[l] = stage_valid && stage_link == 3'(l);
    assign response_hit[l] = nc_rsp_valid && nc_rsp_link == 3'(l);
    assign header_hit[l] = tq_rd_valid && tag_valid[3] && tag_link[3] == 3'(l) && tag_header[3];
    assign word_hit[l] = tq_rd_valid && tag_valid[3] && tag_link[3] == 3'(l) && !tag_header[3];
    assign issue_hit[l] = issue && issue_link == 3'(l);
    assign flag_hit[l] = engine_hit[l] || response_hit[l] || header_hit[l] || word_hit[l] || issue_hit[l];

    ima_clock_gate u_cell_gate (
      .clk     (clk),
      .en      (engine_hit[l]),
      .test_en (scan_en),
      .gclk    (cell_clock[l])
    );

    ima_clock_gate u_next_gate (
      .clk     (clk),
      .en      (response_hit[l]),
      .test_en (scan_en),
      .gclk    (next_clock[l])
    );

    ima_clock_gate u_header_gate (
      .clk     (clk),
      .en      (header_hit[l]),
      .test_en (scan_en),
      .gclk    (header_clock[l])
    );

    ima_clock_gate u_word_gate (
      .clk     (clk),
      .en      (word_hit[l]),
      .test_en (scan_en),
      .gclk    (word_clock[l])
    );

    ima_clock_gate u_flag_gate (
      .clk     (clk),
      .en      (flag_hit[l]),
      .test_en (scan_en),
      .gclk    (flag_clock[l])
    );

    cell_t       link_cell_q;
    descriptor_t link_next_q;
    logic [31:0] header_q;
    logic [63:0] word_next_q;
    logic [2:0]  fetch_word_q;
    logic        next_valid_q;
    logic        requested_q;
    logic        header_valid_q;
    logic        header_issued_q;
    logic        word_next_valid_q;
    logic        word_one_issued_q;
    logic        word_inflight_q;

    always_ff @(posedge cell_clock[l] or negedge rst_n) begin
      if (!rst_n) begin
        link_cell_q <= '{lsi: 3'd7, default: '0};
      end else begin
        link_cell_q <= engine_cell;
      end
    end

    always_ff @(posedge next_clock[l] or negedge rst_n) begin
      if (!rst_n) begin
        link_next_q <= '0;
      end else begin
        link_next_q <= response;
      end
    end

    always_ff @(posedge header_clock[l] or negedge rst_n) begin
      if (!rst_n) begin
        header_q <= '0;
      end else begin
        header_q <= tq_rd_data[63:32];
      end
    end

    always_ff @(posedge word_clock[l] or negedge rst_n) begin
      if (!rst_n) begin
        word_next_q <= '0;
      end else begin
        word_next_q <= tq_rd_data;
      end
    end

    always_ff @(posedge flag_clock[l] or negedge rst_n) begin
      if (!rst_n) begin
        fetch_word_q <= WORD_NONE;
        next_valid_q <= 1'b0;
        requested_q <= 1'b0;
        header_valid_q <= 1'b0;
        header_issued_q <= 1'b0;
        word_next_valid_q <= 1'b0;
        word_one_issued_q <= 1'b0;
        word_inflight_q <= 1'b0;
      end else begin
        if (issue_hit[l] && issue_current) begin
          fetch_word_q <= fetch_word_q == 3'(CELL_WORDS - 1) ? WORD_NONE : fetch_word_q + 3'd1;
        end else if (engine_hit[l]) begin
          fetch_word_q <= engine_fetch_word;
        end
        next_valid_q <= response_hit[l] || (next_valid_q && !(engine_hit[l] && engine_consume));
        requested_q <= (requested_q && !response_hit[l]) || (engine_hit[l] && engine_request);
        header_valid_q <= header_hit[l] || (header_valid_q && !(engine_hit[l] && engine_consume));
        header_issued_q <= (issue_hit[l] && issue_header) || (header_issued_q && !(engine_hit[l] && engine_consume));
        word_next_valid_q <= word_hit[l] || (word_next_valid_q && !(engine_hit[l] && (engine_copy || engine_flush)));
        word_one_issued_q <= (word_one_issued_q || (issue_hit[l] && issue_word_one))
                             && !(engine_hit[l] && engine_consume);
        word_inflight_q <= (issue_hit[l] && !issue_header) || (word_inflight_q && !word_hit[l]);
      end
    end

    assign link_cell[l] = link_cell_q;
    assign link_next[l] = link_next_q;
    assign header[l] = header_q;
    assign word_next[l] = word_next_q;
    assign fetch_word[l] = fetch_word_q;
    assign next_valid[l] = next_valid_q;
    assign requested[l] = requested_q;
    assign header_valid[l] = header_valid_q;
    assign header_issued[l] = header_issued_q;
    assign word_next_valid[l] = word_next_valid_q;
    assign word_one_issued[l] = word_one_issued_q;
    assign word_inflight[l] = word_inflight_q;
  end

endmodule
