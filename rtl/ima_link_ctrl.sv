module ima_link_ctrl
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [NUM_LINKS-1:0]        cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0]   cfg_link_group,
  input logic [MAX_GROUPS-1:0]       cfg_group_en,
  input logic [MAX_GROUPS-1:0][7:0]  cfg_ima_id,
  input logic [MAX_GROUPS-1:0][2:0]  cfg_min_links,
  input logic [NUM_LINKS-1:0]        lk_delin,
  input logic [NUM_LINKS-1:0]        lk_ima_sync,
  input logic [NUM_LINKS-1:0]        lk_alarm,
  input logic [NUM_LINKS-1:0]        lk_lods,
  input logic [NUM_LINKS-1:0]        lk_watchdog_skip,
  input logic                        icp_valid,
  input logic [2:0]                  icp_link,
  input logic [7:0]                  icp_ima_id,
  input logic [3:0]                  icp_group_state,
  input logic [7:0]                  icp_scci,
  input logic [NUM_LINKS-1:0][7:0]   icp_link_info,
  output logic [NUM_LINKS-1:0][2:0]  ne_tx_state,
  output logic [NUM_LINKS-1:0][2:0]  ne_rx_state,
  output logic [NUM_LINKS-1:0][1:0]  ne_rx_defect,
  output logic [MAX_GROUPS-1:0][3:0] ne_group_state,
  output logic [MAX_GROUPS-1:0][7:0] grp_scci,
  output logic [MAX_GROUPS-1:0]      grp_operational,
  output logic [NUM_LINKS-1:0]       lk_tx_active,
  output logic [NUM_LINKS-1:0]       lk_rx_ok
);

  assign ne_tx_state = '0;
  assign ne_rx_state = '0;
  assign ne_rx_defect = '0;
  assign ne_group_state = '0;
  assign grp_scci = '0;
  assign grp_operational = '0;
  assign lk_tx_active = '0;
  assign lk_rx_ok = '0;

endmodule
