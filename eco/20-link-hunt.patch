diff --git a/rtl/ima_rx_delineation.sv b/rtl/ima_rx_delineation.sv
index 69d0f31..4d8b0a3 100644
--- a/rtl/ima_rx_delineation.sv
+++ b/rtl/ima_rx_delineation.sv
@@ -10,6 +10,7 @@ module ima_rx_delineation
   input logic [2:0]           rx_link,
   input logic                 rx_alarm,
   input logic [NUM_LINKS-1:0] cfg_link_en,
+  input logic [NUM_LINKS-1:0] link_off,
   output logic                byte_write,
   output logic                byte_abort,
   output logic [2:0]          byte_link,
@@ -114,6 +115,7 @@ module ima_rx_delineation
   logic [2:0]  count;
   logic [42:0] scrambler;
   logic        kill;
+  logic        restart;
   logic        hec_match;
   logic        payload;
   logic [7:0]  clear_byte;
@@ -128,6 +130,7 @@ module ima_rx_delineation
   assign scrambler = current.scrambler;
 
   assign kill = rx_alarm || !cfg_link_en[rx_link];
+  assign restart = link_off[rx_link];
   assign hec_match = hec_of(window[31:0]) == rx_data;
   assign payload = state != HUNT && index > HEC_INDEX;
   assign clear_byte = rx_data ^ scrambler[42:35];
@@ -202,6 +205,17 @@ module ima_rx_delineation
         next.index = index + 6'd1;
       end
     end
+
+    // a link enabled again before its next byte starts that byte from hunt
+    if (restart && !kill) begin
+      next.state = HUNT;
+      next.count = '0;
+      next.write = 1'b0;
+      abort = state == SYNC;
+      hec_error = 1'b0;
+      ocd = 1'b0;
+      cell_found = 1'b0;
+    end
   end
 
   // stage register toward word assembly
@@ -218,7 +232,7 @@ module ima_rx_delineation
       byte_ocd <= 1'b0;
       byte_cell <= 1'b0;
     end else begin
-      byte_write <= rx_strobe && rx_valid && !kill && payload && current.write;
+      byte_write <= rx_strobe && rx_valid && !kill && !restart && payload && current.write;
       byte_abort <= rx_strobe && abort;
       byte_hec_error <= rx_strobe && hec_error;
       byte_ocd <= rx_strobe && ocd;
diff --git a/rtl/ima_rx_link.sv b/rtl/ima_rx_link.sv
index cf8dc59..d02c5b7 100644
--- a/rtl/ima_rx_link.sv
+++ b/rtl/ima_rx_link.sv
@@ -54,6 +54,32 @@ module ima_rx_link
   logic        byte_ocd;
   logic        byte_cell;
 
+  // links disabled since their last byte
+  // a link's context changes only with its own next byte, so until then its status reads as hunt
+  // and that byte returns it to hunt, even when it has been enabled again meanwhile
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
@@ -64,6 +90,7 @@ module ima_rx_link
     .rx_link        (rx_link),
     .rx_alarm       (rx_alarm),
     .cfg_link_en    (cfg_link_en),
+    .link_off       (link_off),
     .byte_write     (byte_write),
     .byte_abort     (byte_abort),
     .byte_link      (byte_link),
@@ -74,7 +101,7 @@ module ima_rx_link
     .byte_hec_error (byte_hec_error),
     .byte_ocd       (byte_ocd),
     .byte_cell      (byte_cell),
-    .lk_delin       (lk_delin),
+    .lk_delin       (delin_state),
     .lk_alarm       (lk_alarm)
   );
 
@@ -112,7 +139,7 @@ module ima_rx_link
     .icp_scci        (icp_scci),
     .icp_lsi         (icp_lsi),
     .icp_link_info   (icp_link_info),
-    .lk_ima_sync     (lk_ima_sync),
+    .lk_ima_sync     (ima_sync_state),
     .ev_rx_cell      (ev_rx_cell),
     .ev_hec_err      (ev_hec_err),
     .ev_ocd          (ev_ocd),
