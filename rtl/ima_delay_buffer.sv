module ima_delay_buffer
  import ima_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            wr_valid,
  input logic [2:0]      wr_link,
  input logic [9:0]      wr_addr,
  input logic [63:0]     wr_data,
  input logic            rd_req_valid,
  input logic [2:0]      rd_req_link,
  input logic [9:0]      rd_req_addr,
  input logic [7:0]      rd_req_tag,
  output logic           rd_rsp_valid,
  output logic [7:0]     rd_rsp_tag,
  output logic [63:0]    rd_rsp_data,
  input logic [MB_W-1:0] mbist_bus,
  output logic [7:0]     mbist_fail
);

  assign rd_rsp_valid = '0;
  assign rd_rsp_tag = '0;
  assign rd_rsp_data = '0;
  assign mbist_fail = '0;

endmodule
