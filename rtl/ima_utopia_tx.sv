module ima_utopia_tx
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                  utp_clk,
  input logic                  rst_utp_n,
  input logic [4:0]            cfg_utp_base,
  input logic [MAX_GROUPS-1:0] cfg_group_en,
  input logic [7:0]            utp_tx_data,
  input logic                  utp_tx_soc,
  input logic                  utp_tx_enb_n,
  input logic [4:0]            utp_tx_addr,
  output logic                 utp_tx_clav,
  output logic                 utp_tx_clav_oe,
  output logic                 tcb_wr,
  output logic [2:0]           tcb_group,
  output logic [3:0]           tcb_word,
  output logic [31:0]          tcb_data,
  output logic                 tcb_commit,
  output logic                 tcb_abort,
  input logic [MAX_GROUPS-1:0] tcb_space
);

  assign utp_tx_clav = '0;
  assign utp_tx_clav_oe = '0;
  assign tcb_wr = '0;
  assign tcb_group = '0;
  assign tcb_word = '0;
  assign tcb_data = '0;
  assign tcb_commit = '0;
  assign tcb_abort = '0;

endmodule
