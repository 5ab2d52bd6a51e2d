diff --git a/rtl/ima_clock_reset.sv b/rtl/ima_clock_reset.sv
index 98a25fd..5c8df34 100644
--- a/rtl/ima_clock_reset.sv
+++ b/rtl/ima_clock_reset.sv
@@ -67,8 +67,10 @@ module ima_clock_reset (
   );
 
   // the bist constraints give port paths two cycles because these resets hold whenever bist moves the clocks
+  // cycles with rst_n low are skipped, because in two-state simulation a register that starts in reset keeps
+  // its random value until its first clock edge
   property bist_holds_functional_domains;
-    @(posedge clk) disable iff (test_mode) bist_clk_sel |-> (bist_hold && !rst_func_n && !rst_utpc_n && !rst_utp_n && !rst_fr_req_n);
+    @(posedge clk) disable iff (test_mode || !rst_n) bist_clk_sel |-> (bist_hold && !rst_func_n && !rst_utpc_n && !rst_utp_n && !rst_fr_req_n);
   endproperty
 
   assert property (bist_holds_functional_domains);
