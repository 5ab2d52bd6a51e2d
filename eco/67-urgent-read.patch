diff --git a/rtl/ima_merge.sv b/rtl/ima_merge.sv
index 1e069b5..aa9c15e 100644
--- a/rtl/ima_merge.sv
+++ b/rtl/ima_merge.sv
@@ -104,6 +104,7 @@ module ima_merge
   assign rsp_word = rd_rsp_tag[4:2];
 
   logic [MAX_GROUPS-1:0]                want;
+  logic [MAX_GROUPS-1:0]                urgent;
   logic [MAX_GROUPS-1:0][2:0]           want_link;
   logic [MAX_GROUPS-1:0][9:0]           want_addr;
   logic [MAX_GROUPS-1:0][2:0]           want_word;
@@ -136,6 +137,7 @@ module ima_merge
         .icp_link_info  (icp_link_info),
         .cfg_watchdog   (cfg_watchdog),
         .want           (want[g]),
+        .urgent         (urgent[g]),
         .req_link       (want_link[g]),
         .req_addr       (want_addr[g]),
         .req_word       (want_word[g]),
@@ -167,6 +169,7 @@ module ima_merge
       );
     end else begin : g_unused
       assign want[g] = 1'b0;
+      assign urgent[g] = 1'b0;
       assign want_link[g] = '0;
       assign want_addr[g] = '0;
       assign want_word[g] = '0;
@@ -184,15 +187,20 @@ module ima_merge
 
   // round-robin read grant
   // reads are spaced two cycles apart because the receive cell buffer writes a 64-bit word
-  // in two cycles and has only one spare entry for a read that waited on a write
+  // in two cycles and has only one spare entry for a read that waited on a write.
+  // an urgent read goes first and leaves the round robin where it was. words are presented for writing
+  // at most once in two cycles while the framer clock is half the core clock, so one group at a time is
+  // urgent and an earlier grant delays its read by one cycle at most, which its wait behind the write hides
   logic [2:0] last_group;
   logic       issued;
+  logic       urgent_pick;
 
   logic [3:0] candidate;
 
   always_comb begin
     grant = '0;
     candidate = '0;
+    urgent_pick = 1'b0;
     if (!issued) begin
       for (int step = NUM_GROUPS; step >= 1; step--) begin
         candidate = {1'b0, last_group} + 4'(step);
@@ -204,6 +212,13 @@ module ima_merge
           grant[candidate[2:0]] = 1'b1;
         end
       end
+      for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
+        if (want[g] && urgent[g]) begin
+          grant = '0;
+          grant[g] = 1'b1;
+          urgent_pick = 1'b1;
+        end
+      end
     end
   end
 
@@ -229,8 +244,10 @@ module ima_merge
     end else begin
       issued <= grant != '0;
       rd_req_valid <= grant != '0;
-      if (grant != '0) begin
+      if (grant != '0 && !urgent_pick) begin
         last_group <= grant_group;
+      end
+      if (grant != '0) begin
         rd_req_link <= want_link[grant_group];
         rd_req_addr <= want_addr[grant_group];
         rd_req_tag <= {grant_group, want_word[grant_group], 2'b00};
diff --git a/rtl/ima_merge_cursor.sv b/rtl/ima_merge_cursor.sv
index 1282032..e181713 100644
--- a/rtl/ima_merge_cursor.sv
+++ b/rtl/ima_merge_cursor.sv
@@ -19,6 +19,7 @@ module ima_merge_cursor
   input  logic [NUM_LINKS-1:0][7:0]  icp_link_info,
   input  logic [15:0]                cfg_watchdog,
   output logic                       want,
+  output logic                       urgent,
   output logic [2:0]                 req_link,
   output logic [9:0]                 req_addr,
   output logic [2:0]                 req_word,
@@ -173,6 +174,8 @@ module ima_merge_cursor
   logic abort_hit;
   logic waiting;
   logic watchdog_fire;
+  logic fresh;
+  logic urgent_hold;
 
   assign response = state == WAIT && rsp_valid;
   assign forward = response && (word == '0 ? accept_user : forwarding);
@@ -180,7 +183,12 @@ module ima_merge_cursor
   assign waiting = state == LOCATE || state == PLACE || (state == READ && !ready);
   assign watchdog_fire = waiting && cfg_watchdog != '0 && idle_count >= cfg_watchdog;
 
-  assign want = state == READ && ready && !outstanding && group_en;
+  // a word of the cell being cut through is presented for writing in the cycle in which its link makes
+  // progress. its read is requested in that cycle, because the delay buffer holds a read one cycle behind
+  // a write to its macro, and stays urgent until it is granted
+  assign fresh = state == READ && cut && word != '0 && link_progress && !link_abort && !outstanding && group_en;
+  assign want = state == READ && (ready || fresh) && !outstanding && group_en;
+  assign urgent = fresh || urgent_hold;
   assign req_link = link;
   assign req_addr = address;
   assign req_word = word;
@@ -289,6 +297,7 @@ module ima_merge_cursor
       outstanding <= 1'b0;
       forwarding <= 1'b0;
       ready <= 1'b0;
+      urgent_hold <= 1'b0;
       idle_count <= '0;
       synchronized <= 1'b0;
       resume_link <= '0;
@@ -308,6 +317,7 @@ module ima_merge_cursor
     end else begin
       state <= state_next;
       ready <= state == READ && state_next == READ && word_ready;
+      urgent_hold <= state == READ && state_next == READ && (fresh || urgent_hold);
       watchdog_skip <= '0;
       ev_user <= 1'b0;
       ev_drop_full <= 1'b0;
