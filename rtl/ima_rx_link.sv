module ima_rx_link
  import ima_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic                        test_mode,
  input logic                        scan_en,
  input logic                        rx_strobe,
  input logic                        rx_valid,
  input logic [7:0]                  rx_data,
  input logic [2:0]                  rx_link,
  input logic                        rx_alarm,
  input logic [NUM_LINKS-1:0]        cfg_link_en,
  output logic                       db_wr_valid,
  output logic [2:0]                 db_wr_link,
  output logic [9:0]                 db_wr_addr,
  output logic [63:0]                db_wr_data,
  output logic [NUM_LINKS-1:0][7:0]  lk_slot,
  output logic [NUM_LINKS-1:0][2:0]  lk_words,
  output logic [NUM_LINKS-1:0]       lk_pos_valid,
  output logic [NUM_LINKS-1:0][14:0] lk_pos,
  output logic [NUM_LINKS-1:0]       lk_hold,
  output logic [NUM_LINKS-1:0]       lk_abort,
  output logic                       icp_valid,
  output logic [2:0]                 icp_link,
  output logic [7:0]                 icp_ifsn,
  output logic [6:0]                 icp_offset,
  output logic [7:0]                 icp_ima_id,
  output logic [3:0]                 icp_group_state,
  output logic [7:0]                 icp_scci,
  output logic [2:0]                 icp_lsi,
  output logic [NUM_LINKS-1:0][7:0]  icp_link_info,
  output logic [NUM_LINKS-1:0]       lk_delin,
  output logic [NUM_LINKS-1:0]       lk_ima_sync,
  output logic [NUM_LINKS-1:0]       lk_alarm,
  output logic [NUM_LINKS-1:0]       ev_rx_cell,
  output logic [NUM_LINKS-1:0]       ev_hec_err,
  output logic [NUM_LINKS-1:0]       ev_ocd,
  output logic [NUM_LINKS-1:0]       ev_icp_rx,
  output logic [NUM_LINKS-1:0]       ev_icp_crc_err,
  output logic [NUM_LINKS-1:0]       ev_lif,
  output logic [NUM_LINKS-1:0]       ev_stuff_rx
);

  assign db_wr_valid = '0;
  assign db_wr_link = '0;
  assign db_wr_addr = '0;
  assign db_wr_data = '0;
  assign lk_slot = '0;
  assign lk_words = '0;
  assign lk_pos_valid = '0;
  assign lk_pos = '0;
  assign lk_hold = '0;
  assign lk_abort = '0;
  assign icp_valid = '0;
  assign icp_link = '0;
  assign icp_ifsn = '0;
  assign icp_offset = '0;
  assign icp_ima_id = '0;
  assign icp_group_state = '0;
  assign icp_scci = '0;
  assign icp_lsi = '0;
  assign icp_link_info = '0;
  assign lk_delin = '0;
  assign lk_ima_sync = '0;
  assign lk_alarm = '0;
  assign ev_rx_cell = '0;
  assign ev_hec_err = '0;
  assign ev_ocd = '0;
  assign ev_icp_rx = '0;
  assign ev_icp_crc_err = '0;
  assign ev_lif = '0;
  assign ev_stuff_rx = '0;

endmodule
