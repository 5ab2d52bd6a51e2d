`timescale 1ns / 1ps

module ima_tb_jtag (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  output logic probe_tdo
);

  localparam real HALF_PERIOD_NS = 50.0;

  bit running;
  bit shifting;
  bit at_reset;
  bit checking;
  int z_errors;
  int z_checks;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    probe_tdo = 1'b0;
    running = 0;
    shifting = 0;
    at_reset = 1;
    checking = 0;
    z_errors = 0;
    z_checks = 0;
  end

  // odd start so that tck edges never meet clk edges
  initial begin
    #(HALF_PERIOD_NS + 1.3);
    forever begin
      if (running) begin
        tck = ~tck;
      end
      #(HALF_PERIOD_NS);
    end
  end

  // tdo floats outside the shift states, judged once the tap has seen a reset and a falling edge
  always @(posedge tck) begin
    if (checking && !shifting) begin
      z_checks++;
      if (tdo !== probe_tdo) begin
        z_errors++;
        if (z_errors <= 3) begin
          $display("%0t JTAG ERROR tdo driven outside shift", $time);
        end
      end
    end
  end

  always @(negedge tck) begin
    probe_tdo = ~probe_tdo;
    if (at_reset && trst_n) begin
      checking = 1;
    end
  end

  // one tck cycle: tms and tdi change at the falling edge, tdo taken at the rising edge
  task automatic step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic out;
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, out);
    end
  endtask

  task automatic reset_logic();
    logic out;
    for (int i = 0; i < 6; i++) begin
      step(1'b1, 1'b0, out);
    end
    step(1'b0, 1'b0, out);
    at_reset = 0;
  endtask

  task automatic pulse_reset(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
    at_reset = 1;
  endtask

  // from run-test/idle through a shift back to run-test/idle
  task automatic scan(input bit instruction, input logic [255:0] data_in, input int bits, output logic [255:0] data_out);
    logic out;
    data_out = '0;
    if (at_reset) begin
      step(1'b0, 1'b0, out);
      at_reset = 0;
    end
    step(1'b1, 1'b0, out);
    if (instruction) begin
      step(1'b1, 1'b0, out);
    end
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int i = 0; i < bits; i++) begin
      @(negedge tck);
      shifting = 1;
      tms = i == bits - 1;
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    @(negedge tck);
    shifting = 0;
    tms = 1'b1;
    tdi = 1'b0;
    @(posedge tck);
    step(1'b0, 1'b0, out);
  endtask

  task automatic instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] data_out;
    scan(1, {252'd0, code}, 4, data_out);
    captured = data_out[3:0];
  endtask

  task automatic data(input logic [255:0] data_in, input int bits, output logic [255:0] data_out);
    scan(0, data_in, bits, data_out);
  endtask

endmodule
