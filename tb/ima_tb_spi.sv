`timescale 1ns / 1ps

module ima_tb_spi (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam real HALF_PERIOD_NS = 40.0;
  localparam real GAP_NS = 200.0;
  localparam real OFFSET_NS = 1.1;

  localparam logic [7:0] COMMAND_READ = 8'h03;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;

  int transactions;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    transactions = 0;
  end

  // mode 0: mosi set while sck is low, miso taken at the rising edge
  task automatic transfer(input logic [63:0] outgoing, input int bits, output logic [63:0] incoming);
    incoming = '0;
    #(OFFSET_NS);
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = outgoing[i];
      #(HALF_PERIOD_NS);
      spi_sck = 1'b1;
      incoming[i] = spi_miso;
      #(HALF_PERIOD_NS);
      spi_sck = 1'b0;
    end
    #(HALF_PERIOD_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(GAP_NS);
    transactions++;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] incoming;
    transfer({8'h00, COMMAND_WRITE, address, data}, 56, incoming);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] ready);
    logic [63:0] incoming;
    transfer({COMMAND_READ, address, 8'h00, 32'h0}, 64, incoming);
    ready = incoming[39:32];
    data = incoming[31:0];
  endtask

endmodule
