module ima_rx_queue
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   utp_clk,
  input logic                   rst_utp_n,
  input logic                   rq_start,
  input logic                   rq_wr,
  input logic                   rq_commit,
  input logic                   rq_discard,
  input logic [2:0]             rq_group,
  input logic [2:0]             rq_word,
  input logic [63:0]            rq_data,
  output logic [MAX_GROUPS-1:0] rq_space,
  output logic [MAX_GROUPS-1:0] rcb_avail,
  input logic                   rcb_rd,
  input logic [2:0]             rcb_group,
  input logic [3:0]             rcb_word,
  output logic [31:0]           rcb_data,
  input logic                   rcb_done,
  output logic [MAX_GROUPS-1:0] ev_utopia_rx,
  input logic [MB_W-1:0]        mbist_bus,
  output logic                  mbist_fail
);

  assign rq_space = '0;
  assign rcb_avail = '0;
  assign rcb_data = '0;
  assign ev_utopia_rx = '0;
  assign mbist_fail = '0;

endmodule
