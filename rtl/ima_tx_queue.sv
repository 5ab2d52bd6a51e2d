module ima_tx_queue
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      utp_clk,
  input logic                      rst_utp_n,
  input logic                      tcb_wr,
  input logic [2:0]                tcb_group,
  input logic [3:0]                tcb_word,
  input logic [31:0]               tcb_data,
  input logic                      tcb_commit,
  input logic                      tcb_abort,
  output logic [MAX_GROUPS-1:0]    tcb_space,
  input logic [NUM_LINKS-1:0]      cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0] cfg_link_group,
  input logic [NUM_LINKS-1:0]      lk_tx_active,
  output logic [MAX_GROUPS-1:0]    tq_avail,
  input logic                      tq_pop,
  input logic [2:0]                tq_pop_group,
  output logic [5:0]               tq_pop_slot,
  input logic                      tq_rd_req,
  input logic [7:0]                tq_rd_addr,
  output logic                     tq_rd_valid,
  output logic [63:0]              tq_rd_data,
  input logic                      tq_free,
  input logic [5:0]                tq_free_slot,
  output logic [MAX_GROUPS-1:0]    ev_utopia_tx,
  input logic [MB_W-1:0]           mbist_bus,
  output logic [1:0]               mbist_fail
);

  assign tcb_space = '0;
  assign tq_avail = '0;
  assign tq_pop_slot = '0;
  assign tq_rd_valid = '0;
  assign tq_rd_data = '0;
  assign ev_utopia_tx = '0;
  assign mbist_fail = '0;

endmodule
