diff --git a/rtl/ima_merge_cursor.sv b/rtl/ima_merge_cursor.sv
index e181713..0eaf2c3 100644
--- a/rtl/ima_merge_cursor.sv
+++ b/rtl/ima_merge_cursor.sv
@@ -119,13 +119,19 @@ module ima_merge_cursor
 
   assign usable_mask = link_mask & lk_rx_ok & lk_pos_valid;
 
-  // a resynchronization to a link at or behind the position keeps the position and its next link,
-  // so no cell is delivered twice or after a later one
+  // a link further behind the position than a slot index reaches is far behind
+  function automatic logic far_behind(input logic [14:0] offset);
+    return offset[14] && offset[13:DB_SLOT_W] != '1;
+  endfunction
+
+  // a resynchronization to a link at the position, or behind it but not far behind, keeps the position
+  // and its next link, so no cell is delivered twice or after a later one. a link further back comes from
+  // a far end that numbers its frames anew, and the cursor moves to it as to a link ahead
   logic [14:0] sync_distance;
   logic        sync_keep;
 
   assign sync_distance = link_pos - position;
-  assign sync_keep = synchronized && (sync_distance[14] || sync_distance == '0);
+  assign sync_keep = synchronized && (sync_distance == '0 || (sync_distance[14] && !far_behind(sync_distance)));
 
   // with no announced usable link every usable link is awaited, which keeps the cursor from running ahead
   logic [NUM_LINKS-1:0] announced_usable;
@@ -144,7 +150,7 @@ module ima_merge_cursor
 
   assign distance_zero = distance == '0;
   assign distance_behind = distance[14];
-  assign distance_far = distance[14] && distance[13:8] != 6'h3f;
+  assign distance_far = far_behind(distance);
   assign distance_lost = !distance[14] && distance >= 15'(DB_SLOTS);
   assign slot_back = {1'b0, snap_slot} - {1'b0, distance[7:0]};
   assign slot_found = slot_back[8] ? slot_back[7:0] + 8'(DB_SLOTS) : slot_back[7:0];
diff --git a/rtl/ima_pkg.sv b/rtl/ima_pkg.sv
index 86756fc..12c28cb 100644
--- a/rtl/ima_pkg.sv
+++ b/rtl/ima_pkg.sv
@@ -7,6 +7,7 @@ package ima_pkg;
   localparam logic [1:0] FRAME_LEN_CODE = 2'd2;
   localparam int CELL_WORDS = 7;
   localparam int DB_SLOTS = 146;
+  localparam int DB_SLOT_W = 8;
   localparam int POS_W = 15;
 
   // cell types in descriptor byte D0
