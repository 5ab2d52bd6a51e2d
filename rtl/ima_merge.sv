module ima_merge
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic                       test_mode,
  input logic                       scan_en,
  input logic [NUM_LINKS-1:0][7:0]  lk_slot,
  input logic [NUM_LINKS-1:0][2:0]  lk_words,
  input logic [NUM_LINKS-1:0]       lk_pos_valid,
  input logic [NUM_LINKS-1:0][14:0] lk_pos,
  input logic [NUM_LINKS-1:0]       lk_hold,
  input logic [NUM_LINKS-1:0]       lk_abort,
  input logic                       icp_valid,
  input logic [2:0]                 icp_link,
  input logic [7:0]                 icp_ifsn,
  input logic [6:0]                 icp_offset,
  input logic [NUM_LINKS-1:0][7:0]  icp_link_info,
  input logic [NUM_LINKS-1:0]       cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0]  cfg_link_group,
  input logic [MAX_GROUPS-1:0]      cfg_group_en,
  input logic [15:0]                cfg_watchdog,
  input logic [7:0]                 cfg_max_delay,
  input logic [NUM_LINKS-1:0]       lk_rx_ok,
  output logic [NUM_LINKS-1:0]      lk_lods,
  output logic [NUM_LINKS-1:0][7:0] lk_delay,
  output logic [NUM_LINKS-1:0]      lk_watchdog_skip,
  output logic                      rd_req_valid,
  output logic [2:0]                rd_req_link,
  output logic [9:0]                rd_req_addr,
  output logic [7:0]                rd_req_tag,
  input logic                       rd_rsp_valid,
  input logic [7:0]                 rd_rsp_tag,
  input logic [63:0]                rd_rsp_data,
  output logic                      rq_start,
  output logic                      rq_wr,
  output logic                      rq_commit,
  output logic                      rq_discard,
  output logic [2:0]                rq_group,
  output logic [2:0]                rq_word,
  output logic [63:0]               rq_data,
  input logic [MAX_GROUPS-1:0]      rq_space,
  output logic [MAX_GROUPS-1:0]     ev_rx_user,
  output logic [MAX_GROUPS-1:0]     ev_rx_drop_full,
  output logic [MAX_GROUPS-1:0]     ev_rx_discard,
  output logic [MAX_GROUPS-1:0]     ev_rx_skip
);

  assign lk_lods = '0;
  assign lk_delay = '0;
  assign lk_watchdog_skip = '0;
  assign rd_req_valid = '0;
  assign rd_req_link = '0;
  assign rd_req_addr = '0;
  assign rd_req_tag = '0;
  assign rq_start = '0;
  assign rq_wr = '0;
  assign rq_commit = '0;
  assign rq_discard = '0;
  assign rq_group = '0;
  assign rq_word = '0;
  assign rq_data = '0;
  assign ev_rx_user = '0;
  assign ev_rx_drop_full = '0;
  assign ev_rx_discard = '0;
  assign ev_rx_skip = '0;

endmodule
