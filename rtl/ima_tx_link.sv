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
  output logic                      tq_rd_req,
  output logic [7:0]                tq_rd_addr,
  input logic                       tq_rd_valid,
  input logic [63:0]                tq_rd_data,
  output logic                      tq_free,
  output logic [5:0]                tq_free_slot,
  output logic [NUM_LINKS-1:0]      ev_tx_cell
);

  assign tx_byte = '0;
  assign nc_req = '0;
  assign nc_link = '0;
  assign tq_rd_req = '0;
  assign tq_rd_addr = '0;
  assign tq_free = '0;
  assign tq_free_slot = '0;
  assign ev_tx_cell = '0;

endmodule
