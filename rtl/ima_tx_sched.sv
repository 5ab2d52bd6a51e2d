module ima_tx_sched
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      test_mode,
  input logic                      scan_en,
  input logic [NUM_LINKS-1:0]      cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0] cfg_link_group,
  input logic [MAX_GROUPS-1:0]     cfg_group_en,
  input logic [NUM_LINKS-1:0]      lk_tx_active,
  input logic [MAX_GROUPS-1:0]     grp_operational,
  input logic [MAX_GROUPS-1:0]     tq_avail,
  output logic                     tq_pop,
  output logic [2:0]               tq_pop_group,
  input logic [5:0]                tq_pop_slot,
  input logic                      nc_req,
  input logic [2:0]                nc_link,
  output logic                     nc_rsp_valid,
  output logic [2:0]               nc_rsp_link,
  output logic [2:0]               nc_rsp_type,
  output logic [5:0]               nc_rsp_slot,
  output logic [14:0]              nc_rsp_pos,
  output logic [2:0]               nc_rsp_lsi,
  output logic [MAX_GROUPS-1:0]    ev_tx_user,
  output logic [MAX_GROUPS-1:0]    ev_tx_filler
);

  assign tq_pop = '0;
  assign tq_pop_group = '0;
  assign nc_rsp_valid = '0;
  assign nc_rsp_link = '0;
  assign nc_rsp_type = '0;
  assign nc_rsp_slot = '0;
  assign nc_rsp_pos = '0;
  assign nc_rsp_lsi = '0;
  assign ev_tx_user = '0;
  assign ev_tx_filler = '0;

endmodule
