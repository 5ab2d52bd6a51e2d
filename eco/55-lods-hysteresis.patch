diff --git a/rtl/ima_align.sv b/rtl/ima_align.sv
index bac580c..cad5f3e 100644
--- a/rtl/ima_align.sv
+++ b/rtl/ima_align.sv
@@ -14,6 +14,7 @@ module ima_align
 
   // pass i of a round counts the window whose slow end is link i, the last pass measures
   localparam logic [3:0] MEASURE_PASS = 4'd8;
+  localparam logic [7:0] REJOIN_MARGIN = 8'd2;
 
   logic [7:0]  step;
   logic [3:0]  pass;
@@ -87,7 +88,18 @@ module ima_align
   assign behind = difference[14];
   assign distance = behind ? 15'(-difference) : difference;
   assign cells = distance[14:8] != '0 ? 8'hff : distance[7:0];
-  assign in_window = !behind && difference[13:8] == '0 && difference[7:0] <= cfg_max_delay;
+  // a link with lods from here rejoins only at REJOIN_MARGIN cells below MAX_DELAY or nearer, as the slow
+  // end of a window or inside one. a distance read in a round can be one cell off either way, so a link
+  // held at MAX_DELAY would otherwise rejoin and leave again.
+  logic       pair_lods;
+  logic [7:0] rejoin_limit;
+  logic [7:0] limit;
+
+  assign pair_lods = lods[link] || lods[pass[2:0]];
+  assign rejoin_limit = cfg_max_delay < REJOIN_MARGIN ? 8'd0 : cfg_max_delay - REJOIN_MARGIN;
+  assign limit = pair_lods ? rejoin_limit : cfg_max_delay;
+
+  assign in_window = !behind && difference[13:8] == '0 && difference[7:0] <= limit;
 
   // window score: candidates in the window, then candidates behind its slow end, so that of
   // two windows of equal size the one with the later slow end wins
@@ -99,6 +111,7 @@ module ima_align
   logic [14:0]          best_pos;
   logic [NUM_LINKS-1:0] best_outside;
   logic                 best_valid;
+  logic [NUM_LINKS-1:0] was_outside;
 
   assign score = {count, rank};
 
@@ -114,6 +127,7 @@ module ima_align
       best_pos <= '0;
       best_outside <= '0;
       best_valid <= 1'b0;
+      was_outside <= '0;
       delay <= '0;
       lods <= '0;
     end else begin
@@ -142,10 +156,13 @@ module ima_align
       end
 
       // lods follows the window as it was counted, because a link at its fast end may have
-      // moved one cell on since, and measuring it again would drop it for a round
+      // moved one cell on since, and measuring it again would drop it for a round.
+      // a link leaves only when it is outside in two rounds in a row, because a link at exactly
+      // MAX_DELAY reads one cell more in a single round when a cell starts between its samples.
       if (compare && measure) begin
         delay[link] <= (best_valid && sample_member) ? cells : 8'd0;
-        lods[link] <= best_valid && sample_member && best_outside[link];
+        was_outside[link] <= best_valid && sample_member && best_outside[link];
+        lods[link] <= best_valid && sample_member && best_outside[link] && (was_outside[link] || lods[link]);
       end
 
       if (measure && cycle == 4'd15) begin
