diff --git a/rtl/ima_core.sv b/rtl/ima_core.sv
--- a/rtl/ima_core.sv
+++ b/rtl/ima_core.sv
@@ -173,6 +173,7 @@
   logic [5:0]                   nc_rsp_slot;
   logic [14:0]                  nc_rsp_pos;
   logic [2:0]                   nc_rsp_lsi;
+  logic [2:0]                   nc_rsp_group;
 
   // counters
   logic [NUM_LINKS-1:0][7:0]    ev_link;
@@ -515,6 +516,7 @@
     .nc_rsp_slot     (nc_rsp_slot),
     .nc_rsp_pos      (nc_rsp_pos),
     .nc_rsp_lsi      (nc_rsp_lsi),
+    .nc_rsp_group    (nc_rsp_group),
     .tx_announced    (tx_announced),
     .ev_tx_user      (ev_tx_user),
     .ev_tx_filler    (ev_tx_filler)
@@ -530,7 +532,6 @@
     .tx_req_strobe   (tx_req_strobe),
     .tx_req_link     (tx_req_link),
     .tx_byte         (tx_byte),
-    .cfg_link_group  (cfg_link_group),
     .cfg_ima_id      (cfg_ima_id),
     .ne_tx_state     (ne_tx_state),
     .ne_rx_state     (ne_rx_state),
@@ -547,6 +548,7 @@
     .nc_rsp_slot     (nc_rsp_slot),
     .nc_rsp_pos      (nc_rsp_pos),
     .nc_rsp_lsi      (nc_rsp_lsi),
+    .nc_rsp_group    (nc_rsp_group),
     .tq_rd_req       (tq_rd_req),
     .tq_rd_addr      (tq_rd_addr),
     .tq_rd_valid     (tq_rd_valid),
diff --git a/rtl/ima_tx_link.sv b/rtl/ima_tx_link.sv
--- a/rtl/ima_tx_link.sv
+++ b/rtl/ima_tx_link.sv
@@ -10,7 +10,6 @@
   input logic                       tx_req_strobe,
   input logic [2:0]                 tx_req_link,
   output logic [7:0]                tx_byte,
-  input logic [NUM_LINKS-1:0][2:0]  cfg_link_group,
   // verilator lint_off UNUSEDSIGNAL
   input logic [MAX_GROUPS-1:0][7:0] cfg_ima_id,
   // verilator lint_on UNUSEDSIGNAL
@@ -33,6 +32,7 @@
   input logic [5:0]                 nc_rsp_slot,
   input logic [14:0]                nc_rsp_pos,
   input logic [2:0]                 nc_rsp_lsi,
+  input logic [2:0]                 nc_rsp_group,
   output logic                      tq_rd_req,
   output logic [7:0]                tq_rd_addr,
   input logic                       tq_rd_valid,
@@ -75,6 +75,7 @@
     logic [5:0]           slot;
     logic [14:0]          pos;
     logic [2:0]           lsi;
+    logic [2:0]           group;
   } descriptor_t;
 
   function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
@@ -178,7 +179,7 @@
     current = link_cell[stage_link];
     word_one_taken = word_one_issued[stage_link] || (issue && issue_link == stage_link && issue_word_one);
     pending = link_next[stage_link];
-    group = cfg_link_group[stage_link];
+    group = pending.group;
     engine_cell = current;
     engine_fetch_word = fetch_word[stage_link];
     engine_consume = 1'b0;
@@ -455,7 +456,7 @@
   logic [NUM_LINKS-1:0] flag_clock;
   descriptor_t          response;
 
-  assign response = '{cell_type: nc_rsp_type, slot: nc_rsp_slot, pos: nc_rsp_pos, lsi: nc_rsp_lsi};
+  assign response = '{cell_type: nc_rsp_type, slot: nc_rsp_slot, pos: nc_rsp_pos, lsi: nc_rsp_lsi, group: nc_rsp_group};
 
   for (genvar l = 0; l < NUM_LINKS; l++) begin : g_context
     assign engine_hit[l] = stage_valid && stage_link == 3'(l);
diff --git a/rtl/ima_tx_sched.sv b/rtl/ima_tx_sched.sv
--- a/rtl/ima_tx_sched.sv
+++ b/rtl/ima_tx_sched.sv
@@ -27,6 +27,7 @@
   output logic [5:0]               nc_rsp_slot,
   output logic [14:0]              nc_rsp_pos,
   output logic [2:0]               nc_rsp_lsi,
+  output logic [2:0]               nc_rsp_group,
   output logic [MAX_GROUPS-1:0][NUM_LINKS-1:0] tx_announced,
   output logic [MAX_GROUPS-1:0]    ev_tx_user,
   output logic [MAX_GROUPS-1:0]    ev_tx_filler
@@ -55,6 +56,7 @@
   logic [NUM_LINKS-1:0][DEPTH-1:0][2:0]         queue_type;
   logic [NUM_LINKS-1:0][DEPTH-1:0][5:0]         queue_slot;
   logic [NUM_LINKS-1:0][DEPTH-1:0][14:0]        queue_pos;
+  logic [NUM_LINKS-1:0][DEPTH-1:0][2:0]         queue_group;
   logic [NUM_LINKS-1:0][1:0]                    queue_head;
   logic [NUM_LINKS-1:0][2:0]                    queue_count;
   logic [NUM_LINKS-1:0][2:0]                    stuff_count;
@@ -73,6 +75,8 @@
   logic [2:0]                                   head_type;
   logic [5:0]                                   head_slot;
   logic [14:0]                                  head_pos;
+  logic [2:0]                                   head_group;
+  logic                                         head_in_service;
 
   always_comb begin
     pending_link = '0;
@@ -110,20 +114,24 @@
     head_type = queue_type[link][queue_head[link]];
     head_slot = queue_slot[link][queue_head[link]];
     head_pos = queue_pos[link][queue_head[link]];
+    head_group = queue_group[link][queue_head[link]];
+    head_in_service = {1'b0, head_group} < 4'(NUM_GROUPS) && cfg_group_en[head_group];
   end
 
-  // positions assigned to an enabled link whose group is out of service, dropped one per cycle. a
-  // removed link still sends its positions
+  // positions of a group out of service, dropped one per cycle. each position keeps the group it was
+  // assigned in, since a link removed or moved meanwhile still sends the positions of its old group
   logic                 flush_valid;
   logic [2:0]           flush_link;
   logic [2:0]           flush_type;
   logic [5:0]           flush_slot;
+  logic [2:0]           flush_group;
 
   always_comb begin
     flush_valid = 1'b0;
     flush_link = '0;
     for (int l = NUM_LINKS - 1; l >= 0; l--) begin
-      if (cfg_link_en[l] && queue_count[l] != 3'd0 && !({1'b0, cfg_link_group[l]} < 4'(NUM_GROUPS) && cfg_group_en[cfg_link_group[l]])) begin
+      flush_group = queue_group[l][queue_head[l]];
+      if (queue_count[l] != 3'd0 && !({1'b0, flush_group} < 4'(NUM_GROUPS) && cfg_group_en[flush_group])) begin
         flush_valid = 1'b1;
         flush_link = 3'(l);
       end
@@ -187,6 +195,7 @@
       nc_rsp_slot <= '0;
       nc_rsp_pos <= '0;
       nc_rsp_lsi <= '0;
+      nc_rsp_group <= '0;
       ev_tx_user <= '0;
       ev_tx_filler <= '0;
       tq_drop <= 1'b0;
@@ -229,8 +238,8 @@
         end
 
         SCHED_DECIDE: begin
-          if (cfg_link_en[link] && !group_enabled) begin
-            // a link of a group out of service sends idle cells, and its assigned positions are dropped
+          if (queue_count[link] != 3'd0 && !head_in_service) begin
+            // a position of a group out of service goes as an idle cell while the flush drops it
             nc_rsp_valid <= 1'b1;
             nc_rsp_link <= link;
             nc_rsp_type <= CT_IDLE;
@@ -245,6 +254,7 @@
             nc_rsp_type <= head_type;
             nc_rsp_slot <= head_slot;
             nc_rsp_pos <= head_pos;
+            nc_rsp_group <= head_group;
             nc_rsp_lsi <= LSI_NONE;
             if (head_type == CT_ICP) begin
               nc_rsp_lsi <= stuff_count[link];
@@ -351,6 +361,7 @@
       logic [2:0]  type_q;
       logic [5:0]  slot_q;
       logic [14:0] pos_q;
+      logic [2:0]  group_q;
 
       ima_clock_gate u_entry_gate (
         .clk     (clk),
@@ -363,11 +374,13 @@
         type_q <= entry_type;
         slot_q <= tq_pop_slot;
         pos_q <= assign_pos;
+        group_q <= group;
       end
 
       assign queue_type[l][e] = type_q;
       assign queue_slot[l][e] = slot_q;
       assign queue_pos[l][e] = pos_q;
+      assign queue_group[l][e] = group_q;
     end
   end
 
