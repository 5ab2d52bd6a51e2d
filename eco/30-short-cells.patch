diff --git a/rtl/ima_counters.sv b/rtl/ima_counters.sv
index aa0ee82..f56d927 100644
--- a/rtl/ima_counters.sv
+++ b/rtl/ima_counters.sv
@@ -24,6 +24,10 @@ module ima_counters
   // four bits hold 15 events, over twice what a per-cell event gathers during the sweep and one full scan
   localparam int PENDING_W = 4;
   localparam logic [PENDING_W-1:0] PENDING_MAX = '1;
+  // short cells can come once per utp_clk cycle, and nine bits hold the 408 that fit into the sweep and
+  // one full scan with eight groups
+  localparam int SHORT_W = 9;
+  localparam logic [SHORT_W-1:0] SHORT_MAX = '1;
 
   typedef enum logic [2:0] {
     SWEEP,
@@ -39,11 +43,14 @@ module ima_counters
   logic [2:0]                            short_index;
   logic [7:0]                            scan_address;
   logic [NUM_EVENTS-1:0]                 events;
-  logic [NUM_EVENTS-1:0][PENDING_W-1:0]  pending;
+  logic [SET_EVENTS-1:0][PENDING_W-1:0]  pending;
   logic [255:0][PENDING_W-1:0]           pending_view;
+  logic [NUM_GROUPS-1:0][SHORT_W-1:0]    short_pending;
+  logic [7:0][SHORT_W-1:0]               short_view;
+  logic [SHORT_W-1:0]                    scan_count;
   logic                                  scan_pending;
   logic                                  take;
-  logic [PENDING_W-1:0]                  take_count;
+  logic [SHORT_W-1:0]                    take_count;
   logic                                  read_waiting;
   logic [7:0]                            read_address;
   logic                                  serving_read;
@@ -74,9 +81,11 @@ module ima_counters
 
   // scan index past the last event bit reads zero
   assign pending_view = (256 * PENDING_W)'(pending);
+  assign short_view = (8 * SHORT_W)'(short_pending);
+  assign scan_count = (scan_index < 8'(SET_EVENTS)) ? SHORT_W'(pending_view[scan_index]) : short_view[short_index];
 
   // the scanned event bit is taken only when no register read waits
-  assign scan_pending = (pending_view[scan_index] != '0);
+  assign scan_pending = (scan_count != '0);
   assign take = (state == IDLE) & !read_waiting & scan_pending;
 
   // pending counts
@@ -84,7 +93,7 @@ module ima_counters
     if (!rst_n) begin
       pending <= '0;
     end else begin
-      for (int i = 0; i < NUM_EVENTS; i++) begin
+      for (int i = 0; i < SET_EVENTS; i++) begin
         if (take && scan_index == 8'(i)) begin
           pending[i] <= PENDING_W'(events[i]);
         end else if (events[i] && pending[i] != PENDING_MAX) begin
@@ -94,6 +103,20 @@ module ima_counters
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      short_pending <= '0;
+    end else begin
+      for (int g = 0; g < NUM_GROUPS; g++) begin
+        if (take && scan_index == 8'(SET_EVENTS + g)) begin
+          short_pending[g] <= SHORT_W'(events[SET_EVENTS+g]);
+        end else if (events[SET_EVENTS+g] && short_pending[g] != SHORT_MAX) begin
+          short_pending[g] <= short_pending[g] + 1'b1;
+        end
+      end
+    end
+  end
+
   // register read request
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -151,7 +174,7 @@ module ima_counters
             bank_men <= 1'b1;
             bank_ren <= 1'b1;
             bank_addr <= scan_address;
-            take_count <= pending_view[scan_index];
+            take_count <= scan_count;
             serving_read <= 1'b0;
             state <= READ;
           end else if (scan_index == 8'(NUM_EVENTS - 1)) begin
