`timescale 1ns / 1ps

module bist_escape_tb;
  `include "bist_escape_paths.svh"

  localparam real CLK_HALF_NS = 5.0;
  localparam real UTP_HALF_NS = 10.0065;
  localparam logic [3:0] IR_MBIST = 4'h8;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam int MARCH_CYCLES = 12_800;
  localparam int POLLS = 400;

  logic clk = 1'b0;
  logic utp_clk = 1'b0;
  logic rst_n = 1'b0;
  bit utp_run = 1;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;
  wire trst_n;
  wire probe_tdo;

  assign (weak0, weak1) tdo = probe_tdo;

  ima_chip dut (
    .clk(clk),
    .fr_clk(),
    .fr_rx_alarm(1'b0),
    .fr_rx_valid(1'b0),
    .fr_tx_req(1'b0),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .spi_cs_n(1'b1),
    .spi_miso(),
    .spi_mosi(1'b0),
    .spi_sck(1'b0),
    .tck(tck),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .tms(tms),
    .trst_n(trst_n),
    .utp_clk(utp_clk),
    .utp_rx_clav(),
    .utp_rx_enb_n(1'b1),
    .utp_rx_soc(),
    .utp_tx_clav(),
    .utp_tx_enb_n(1'b1),
    .utp_tx_soc(1'b0),
    .fr_rx_data(8'h00),
    .fr_rx_link(3'b000),
    .fr_tx_data(),
    .fr_tx_link(3'b000),
    .utp_rx_addr(5'b11111),
    .utp_rx_data(),
    .utp_tx_addr(5'b11111),
    .utp_tx_data(8'h00)
  );

  ima_tb_jtag jtag (
    .tck       (tck),
    .tms       (tms),
    .tdi       (tdi),
    .trst_n    (trst_n),
    .tdo       (tdo),
    .probe_tdo (probe_tdo)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.7;
    forever begin
      #(UTP_HALF_NS);
      if (utp_run) begin
        utp_clk = ~utp_clk;
      end
    end
  end

  // port b clocks at the pins of the two-port macros
  int clk_count;
  int tx_port_b_edges;
  int rx_port_b_edges;

  always @(posedge clk) begin
    clk_count++;
  end

  always @(posedge `TX_PORT_B_CLOCK) begin
    tx_port_b_edges++;
  end

  always @(posedge `RX_PORT_B_CLOCK) begin
    rx_port_b_edges++;
  end

  initial begin
    logic [3:0] captured;
    logic [255:0] status;
    bit escape;
    bit held;
    bit running;
    bit done;
    int start;
    int errors;
    logic [11:0] expected;
    int march_cycles;

    held = $test$plusargs("escape");
    escape = held || $test$plusargs("expect_escape");
    if (!$value$plusargs("march_cycles=%d", march_cycles)) begin
      march_cycles = MARCH_CYCLES;
    end
    $timeformat(-9, 1, " ns", 12);
    errors = 0;
    clk_count = 0;
    tx_port_b_edges = 0;
    rx_port_b_edges = 0;

    // both resets, then the tap from test-logic-reset
    jtag.running = 1;
    jtag.trst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    jtag.trst_n = 1'b1;
    jtag.reset_logic();
    repeat (400) @(posedge clk);

    // utp_clk stops high, so port b sees no edge unless the multiplexer gives it clk
    @(posedge utp_clk);
    utp_run = 0;
    if (held) begin
      force `UTP_CLOCK_SELECT = 1'b0;
      $display("%0t utopia clock select held on the stopped utp_clk", $time);
    end
    repeat (20) @(posedge clk);
    tx_port_b_edges = 0;
    rx_port_b_edges = 0;

    jtag.instruction(IR_MBIST, captured);
    start = clk_count;
    running = 0;
    done = 0;
    for (int poll = 0; poll < POLLS && !done; poll++) begin
      jtag.data('0, 13, status);
      running |= !status[12];
      done = running && status[12];
    end
    $display("%0t memory test after %0d cycles: done %b, fail bits %03x, port b clock edges %0d (transmit) and %0d (receive)",
             $time, clk_count - start, done, status[11:0], tx_port_b_edges, rx_port_b_edges);

    // bits 8 and 10 are the transmit and receive cell buffers
    expected = escape ? 12'h500 : 12'h000;
    if (!done || clk_count - start < march_cycles) begin
      $display("memory test not seen running and done within %0d status scans", POLLS);
      errors++;
    end
    if (status[11:0] !== expected) begin
      $display("fail bits %03x, %03x expected %s", status[11:0], expected,
               escape ? "with port b of the cell buffers never clocked" : "from a working chip");
      errors++;
    end
    if (escape ? (tx_port_b_edges != 0 || rx_port_b_edges != 0) : (tx_port_b_edges < 2560 || rx_port_b_edges < 2560)) begin
      $display("port b clock edges %0d and %0d do not fit the %s test", tx_port_b_edges, rx_port_b_edges,
               escape ? "stopped" : "clocked");
      errors++;
    end

    jtag.instruction(IR_BYPASS, captured);
    if (errors != 0) begin
      $display("BIST ESCAPE FAIL");
      $fatal(1);
    end
    $display("BIST ESCAPE PASS");
    $finish;
  end
endmodule
