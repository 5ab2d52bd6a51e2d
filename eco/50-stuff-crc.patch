diff --git a/rtl/ima_rx_assembly.sv b/rtl/ima_rx_assembly.sv
index 1923b0f..a5f2288 100644
--- a/rtl/ima_rx_assembly.sv
+++ b/rtl/ima_rx_assembly.sv
@@ -136,6 +136,7 @@ module ima_rx_assembly
   assign word = word_zero ? {byte_word[55:16], cell_type, 2'b00, byte_link, current.pos_valid, current.pos} : byte_word;
 
   // end of cell
+  logic        repeat_prior;
   logic        stuff;
   logic        accept;
   logic        agree;
@@ -146,7 +147,10 @@ module ima_rx_assembly
 
   // after an accepted icp with lsi 0 a held cell with a bad crc-10 is still the stuff cell,
   // because keeping it would shift every later position of the link
-  assign stuff = current.hold && (byte_crc_good ? current.icp && current.repeat_pos && current.lsi == 3'd0 : current.stuff_expected);
+  // a stuff cell is also known by the position of the cell before, because a crc-10 error in the
+  // first cell of the event can have changed the ifsn or offset that it should repeat
+  assign repeat_prior = current.repeat_pos || (current.pos_valid && pos_learned == current.pos);
+  assign stuff = current.hold && (byte_crc_good ? current.icp && repeat_prior && current.lsi == 3'd0 : current.stuff_expected);
   assign accept = current.icp && byte_crc_good && !stuff;
   assign agree = current.pos_valid && current.pos_match;
   assign pos_step = current.pos + 15'd1;
