`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CLK_PERIOD_NS = 10.0;
  localparam real UTP_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 1000;
  localparam int REPORT_LIMIT = 20;

  logic       clk;
  logic       rst_n;
  logic       utp_clk;
  logic       tck;
  logic       trst_n;
  logic [4:0] utp_rx_addr;
  logic [4:0] utp_tx_addr;

  wire  [7:0] fr_tx_data;
  wire        fr_clk;
  wire  [7:0] utp_rx_data;
  wire        utp_rx_soc;
  wire        utp_rx_clav;
  wire        utp_tx_clav;
  wire        spi_miso;
  wire        tdo;

  ima_chip dut (
    .fr_rx_data   (8'h00),
    .fr_rx_link   (3'd0),
    .fr_rx_valid  (1'b0),
    .fr_rx_alarm  (1'b0),
    .fr_tx_req    (1'b0),
    .fr_tx_link   (3'd0),
    .fr_tx_data   (fr_tx_data),
    .fr_clk       (fr_clk),
    .utp_rx_data  (utp_rx_data),
    .utp_rx_soc   (utp_rx_soc),
    .utp_rx_clav  (utp_rx_clav),
    .utp_rx_enb_n (1'b1),
    .utp_rx_addr  (utp_rx_addr),
    .utp_clk      (utp_clk),
    .utp_tx_data  (8'h00),
    .utp_tx_soc   (1'b0),
    .utp_tx_enb_n (1'b1),
    .utp_tx_addr  (utp_tx_addr),
    .utp_tx_clav  (utp_tx_clav),
    .spi_sck      (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .tck          (tck),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .trst_n       (trst_n),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0)
  );

  // clocks, held low through the reset with +clocks_stopped
  bit clocks_run;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      if (clocks_run) begin
        clk = !clk;
      end
    end
  end

  initial begin
    utp_clk = 1'b0;
    #3.7;
    forever begin
      #(UTP_PERIOD_NS / 2);
      if (clocks_run) begin
        utp_clk = !utp_clk;
      end
    end
  end

  initial begin
    tck = 1'b0;
    forever begin
      #(TCK_PERIOD_NS / 2);
      if (clocks_run) begin
        tck = !tck;
      end
    end
  end

  // every utopia address polled in turn, with enb high
  initial begin
    utp_rx_addr = 5'd0;
    utp_tx_addr = 5'd0;
    forever begin
      @(negedge utp_clk);
      utp_rx_addr = utp_rx_addr + 5'd1;
      utp_tx_addr = utp_tx_addr + 5'd3;
    end
  end

  // control outputs
  int faults;

  task automatic report(string text);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("%0.1f ns %s", $realtime, text);
    end
  endtask

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      report($sformatf("%s is %b", name, value));
    end
  endtask

  // in reset every tri-state pad must be released, afterwards its enable must be known
  task automatic expect_tristate(string name, logic value, logic enable, bit in_reset);
    expect_known({name, " enable"}, enable);
    if (enable === 1'b1 && in_reset) begin
      report($sformatf("%s is driven in reset", name));
    end else if (enable === 1'b1) begin
      expect_known(name, value);
    end else if (enable === 1'b0 && value !== 1'bz) begin
      report($sformatf("%s is %b while released", name, value));
    end
  endtask

  // every output pad of the design, listed by tests/fourstate/run.sh
  int checks;

  task automatic check_outputs(bit in_reset);
    checks++;
    `include "output_pads.svh"
  endtask

  int fr_clk_edges;

  initial begin
    fr_clk_edges = 0;
  end

  always @(posedge fr_clk) begin
    fr_clk_edges++;
  end

  // sequence
  initial begin
    bit no_reset;
    bit clocks_stopped;
    no_reset = $test$plusargs("no_reset");
    clocks_stopped = $test$plusargs("clocks_stopped");
    faults = 0;
    checks = 0;
    clocks_run = !clocks_stopped;
    rst_n = no_reset;
    trst_n = no_reset;
    #(TCK_PERIOD_NS);
    trst_n = 1'b1;

    // with every clock stopped the reset level alone must release the pads
    if (clocks_stopped) begin
      #1.5;
      repeat (CHECK_CYCLES) begin
        check_outputs(!no_reset);
        #(CLK_PERIOD_NS);
      end
      clocks_run = 1;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // sample away from every clock edge
    #1.5;
    fr_clk_edges = 0;
    repeat (CHECK_CYCLES) begin
      check_outputs(0);
      #(CLK_PERIOD_NS);
    end

    if (fr_clk_edges == 0) begin
      faults++;
      $display("fr_clk does not run after reset");
    end
    if (faults > 0) begin
      $display("%0d unknown or undriven outputs in %0d checks", faults, checks);
      $display("FOURSTATE FAIL");
      $fatal(1, "four-state reset check failed");
    end
    if (clocks_stopped) begin
      $display("FOURSTATE PASS (%0d cycles in reset with every clock stopped, then %0d cycles after reset)", CHECK_CYCLES,
               CHECK_CYCLES);
    end else begin
      $display("FOURSTATE PASS (%0d cycles after reset, rst_n %0d cycles, trst_n one tck cycle)", CHECK_CYCLES,
               RESET_CYCLES);
    end
    $finish;
  end

endmodule
