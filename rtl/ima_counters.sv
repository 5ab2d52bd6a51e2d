module ima_counters
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                       clk,
  input logic                       rst_n,
  input logic [NUM_LINKS-1:0][7:0]  ev_link,
  input logic [MAX_GROUPS-1:0][7:0] ev_group,
  input logic                       rd_req,
  input logic [7:0]                 rd_addr,
  output logic                      rd_valid,
  output logic [31:0]               rd_data,
  output logic                      ready,
  input logic [MB_W-1:0]            mbist_bus,
  output logic                      mbist_fail
);

  assign rd_valid = '0;
  assign rd_data = '0;
  assign ready = '0;
  assign mbist_fail = '0;

endmodule
