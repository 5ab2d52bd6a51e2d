`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 20.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic utp_clk = 1'b0;
  logic [7:0] utp_tx_data = '0;
  wire [7:0] utp_rx_data;

  ima_chip dut (
    .clk(clk),
    .fr_clk(),
    .fr_rx_alarm(1'b0),
    .fr_rx_valid(1'b0),
    .fr_tx_req(1'b0),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .spi_cs_n(1'b1),
    .spi_miso(),
    .spi_mosi(1'b0),
    .spi_sck(1'b0),
    .tck(1'b0),
    .tdi(1'b0),
    .tdo(),
    .test_mode(test_mode),
    .tms(1'b0),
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
    .utp_rx_addr(5'b00000),
    .utp_rx_data(utp_rx_data),
    .utp_tx_addr(5'b00000),
    .utp_tx_data(utp_tx_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int unknown [CHAINS];
  bit pattern [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  // a different pseudo-random sequence per chain, so that stuck bits, swapped chains and chains of the wrong length miscompare
  function automatic bit next_bit(int chain);
    logic [31:0] state;
    state = lfsr[chain];
    state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    lfsr[chain] = state;
    return state[0];
  endfunction

  initial begin
    int clocks;
    int failed;
    int level;

    // the test-mode multiplexers must give the utopia domain clk whichever level the stopped utp_clk holds
    if (!$value$plusargs("utp_clk=%d", level) || (level != 0 && level != 1)) begin
      $display("no utp_clk level given");
      $display("SCAN FAIL");
      $fatal(1);
    end
    utp_clk = 1'(level);
    $display("utp_clk held at %0d", level);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN FAIL");
        $fatal(1);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      errors[chain] = 0;
      unknown[chain] = 0;
    end
    clocks = 2 * longest + MARGIN;

    // trst_n falls after time zero, because the flop models reset on the edge of their reset pin and miss a reset held from the start
    #1;
    if (!$test$plusargs("no_tap_reset"))
      trst_n = 1'b0;

    // bits change on the falling edge and are captured on the rising one
    for (int shift = 0; shift < clocks; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = shift - length[chain];
        if (position < 0)
          continue;
        if (utp_rx_data[chain] !== pattern[chain][position]) begin
          if (errors[chain] + unknown[chain] < 4)
            $display("chain %0d: bit %0d out as %b after %0d clocks, expected %b",
              chain, position, utp_rx_data[chain], shift, pattern[chain][position]);
          if ($isunknown(utp_rx_data[chain]))
            unknown[chain]++;
          else
            errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back(next_bit(chain));
        utp_tx_data[chain] = pattern[chain][shift];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int checked;
      checked = clocks - length[chain];
      $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown: %s",
        chain, length[chain], checked, errors[chain], unknown[chain],
        (errors[chain] == 0 && unknown[chain] == 0) ? "PASS" : "FAIL");
      if (errors[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end
endmodule
