diff --git a/rtl/ima_rx_assembly.sv b/rtl/ima_rx_assembly.sv
index 1923b0f..ef9866b 100644
--- a/rtl/ima_rx_assembly.sv
+++ b/rtl/ima_rx_assembly.sv
@@ -140,6 +140,7 @@ module ima_rx_assembly
   logic        accept;
   logic        agree;
   logic [14:0] pos_step;
+  logic [14:0] pos_prior;
   logic [14:0] pos_learned;
   logic [7:0]  depth_step;
   logic [9:0]  address_step;
@@ -150,6 +151,7 @@ module ima_rx_assembly
   assign accept = current.icp && byte_crc_good && !stuff;
   assign agree = current.pos_valid && current.pos_match;
   assign pos_step = current.pos + 15'd1;
+  assign pos_prior = current.pos - 15'd1;
   assign pos_learned = {current.ifsn, current.offset} + 15'd1;
   assign depth_step = current.depth == DEPTH_LIMIT ? DEPTH_LIMIT : current.depth + 8'd1;
   assign address_step = current.address + 10'd1;
@@ -196,9 +198,12 @@ module ima_rx_assembly
         next.ifsn_repeat = data == current.ifsn;
         next.ifsn = data;
       end
+      // a stuff cell is also known by the position of the cell before it, because a crc-10 error in the
+      // first cell of the event can have changed the ifsn or offset that it repeats
       if (byte_index == INDEX_OFFSET) begin
         next.pos_match = {current.ifsn, data[6:0]} == current.pos;
-        next.repeat_pos = current.ifsn_repeat && data[6:0] == current.offset;
+        next.repeat_pos = (current.ifsn_repeat && data[6:0] == current.offset) ||
+                          (current.pos_valid && {current.ifsn, data[6:0]} == pos_prior);
         next.offset = data[6:0];
       end
       if (byte_index == INDEX_LSI) begin
