diff --git a/rtl/ima_rx_link.sv b/rtl/ima_rx_link.sv
index cf8dc59..2af29f7 100644
--- a/rtl/ima_rx_link.sv
+++ b/rtl/ima_rx_link.sv
@@ -54,6 +54,32 @@ module ima_rx_link
   logic        byte_ocd;
   logic        byte_cell;
 
+  // links disabled since their last byte
+  // a link's context changes only with its own next byte, so until then its status reads as hunt
+  // and that byte finds the link disabled, even when it has been enabled again meanwhile
+  logic [NUM_LINKS-1:0] link_off;
+  logic [NUM_LINKS-1:0] rx_link_en;
+  logic [NUM_LINKS-1:0] delin_state;
+  logic [NUM_LINKS-1:0] ima_sync_state;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      link_off <= '0;
+    end else begin
+      for (int l = 0; l < NUM_LINKS; l++) begin
+        if (!cfg_link_en[l]) begin
+          link_off[l] <= 1'b1;
+        end else if (rx_strobe && rx_link == 3'(l)) begin
+          link_off[l] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign rx_link_en = cfg_link_en & ~link_off;
+  assign lk_delin = delin_state & rx_link_en;
+  assign lk_ima_sync = ima_sync_state & rx_link_en;
+
   ima_rx_delineation u_delineation (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -63,7 +89,7 @@ module ima_rx_link
     .rx_data        (rx_data),
     .rx_link        (rx_link),
     .rx_alarm       (rx_alarm),
-    .cfg_link_en    (cfg_link_en),
+    .cfg_link_en    (rx_link_en),
     .byte_write     (byte_write),
     .byte_abort     (byte_abort),
     .byte_link      (byte_link),
@@ -74,7 +100,7 @@ module ima_rx_link
     .byte_hec_error (byte_hec_error),
     .byte_ocd       (byte_ocd),
     .byte_cell      (byte_cell),
-    .lk_delin       (lk_delin),
+    .lk_delin       (delin_state),
     .lk_alarm       (lk_alarm)
   );
 
@@ -112,7 +138,7 @@ module ima_rx_link
     .icp_scci        (icp_scci),
     .icp_lsi         (icp_lsi),
     .icp_link_info   (icp_link_info),
-    .lk_ima_sync     (lk_ima_sync),
+    .lk_ima_sync     (ima_sync_state),
     .ev_rx_cell      (ev_rx_cell),
     .ev_hec_err      (ev_hec_err),
     .ev_ocd          (ev_ocd),
