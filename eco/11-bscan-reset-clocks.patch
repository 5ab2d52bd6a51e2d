diff --git a/tb/README.rst b/tb/README.rst
index a47ae7d..501e9a1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -111,7 +111,10 @@ Runs
        by ``tests/bist_escape``, because the pins cannot stop it.
      - 1.8 s
    * - ``+test=bscan``
-     - IDCODE as the reset instruction's register, the IR capture value,
+     - ``rst_n`` is held low from the start, with the clocks running for
+       the first eight ``clk`` cycles after ``trst_n`` and stopped after
+       them.
+       IDCODE as the reset instruction's register, the IR capture value,
        BYPASS with 0xF and an unused code, EXTEST after a TAP reset without a
        preload, then SAMPLE/PRELOAD and EXTEST rounds on all 76 cells, and
        the scan outputs driven in test mode. Six rounds take random and
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index b830bce..5c64c4a 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -1094,6 +1094,14 @@ module ima_chip_tb;
     rst_n_drive = 1'b0;
     pulse_trst_n(TRST_MIN_NS);
 
+    // the clocks run for eight cycles of the reset, as rst_n requires, because in two-state simulation a
+    // register whose reset is low from the start is cleared only by a clock edge
+    clk_run = 1;
+    utp_run = 1;
+    cycles(8);
+    clk_run = 0;
+    utp_run = 0;
+
     // idcode is the data register of the reset instruction
     pattern = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
     jtag.data(pattern, 32, response);
