diff --git a/tb/README.rst b/tb/README.rst
index fddf67c..c704ecb 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -57,7 +57,13 @@ Models
        none and the frame goes on across it, so a frame short of a cell fails
        even where the link also sent idle cells. It lists every ICP and stuff
        cell whose group state is none of 0, 1, 7 and 9, and every cell other
-       than an idle cell that the framer required to be idle.
+       than an idle cell that the framer required to be idle. A run that keeps
+       each link in one group can give the link's monitor the IMA ID and an
+       ``icp_history`` of that group. The monitor then lists every ICP or
+       stuff cell of the link with another IMA ID, and passes each ICP cell to
+       that history with the group's IMA ID in place of the one it carries,
+       so that a cell with another group's SCCI, group state or link
+       information breaks the group's sequence.
    * - ``icp_history``
      - The last ICP cell of each group, by IMA ID, over all the group's
        links in the order the cells leave the chip. Octets 12 to 49 (payload
@@ -531,8 +537,8 @@ the sign-off's list either.
        of the take-over rounds were lost.
      - 14 s
 
-The run below is made with the chip built at its default of two groups
-(``make groups-two``) and at eight (``make groups``), and it is not in the
+The runs below are made with the chip built at its default of two groups
+(``make groups-two``) and at eight (``make groups``), and they are not in the
 sign-off's list either.
 
 .. list-table::
@@ -584,6 +590,42 @@ sign-off's list either.
        engine holds at the disable unless that is an ICP cell, and a stuff cell
        after an ICP cell in progress, so 15 of the 16 rounds fail.
      - 90 s (115 s at eight groups)
+   * - ``+test=removal``
+     - Group 0 with IMA ID 0x25 on links 5 to 7 and group 1 with IMA ID 0x50
+       on links 1 to 3, with the ATM layer sending to both. Link 7 skips one
+       request in 200, so it holds up to four assigned positions and links 5
+       and 6 stuff. The first round removes link 5 or 6, whichever first
+       announces a stuff event, two cells before the ICP cell of that event.
+       Sixteen rounds follow that remove a link of group 1 and a link of
+       group 0 in turn, each group once at each distance from 1 to 8 in a
+       random order and on each of its links in turn. The write to LINK_CFG
+       clears the enable and names the other group, so a link of group 1 is
+       removed by writing 0. It takes effect as in ``disable``, 1 to 20 bytes
+       after the link has sent the cell that many positions before its next
+       ICP cell. Each link must be active again before it is next removed, so
+       its group is operational at every removal.
+       After the write the link may send only the positions assigned before
+       it, which lie at most five positions after the one in progress (the
+       cell in transmission, the next one handed to the transmit engine and
+       the four of the link's queue), their stuff cells and idle cells. Once
+       it has sent four idle cells in a row only idle cells may follow, up to
+       the last ``spi_sck`` edge of the write that adds the link to its group
+       again. Every ICP and stuff cell on every link, those sent after a
+       removal included, must carry the IMA ID of the link's group, and the
+       ICP cells of each group form one sequence under the rules of
+       ``icp_history``, kept by the group and not by the IMA ID that the cells
+       carry (see ``line_monitor``). The only cells that may be lost are those
+       that the removed link carried from two positions before the slowest
+       link of its group on. At the end every link must be active, each group
+       must pass 20 cells and the group counters must match. Without
+       ``eco/73-tx-position-group.patch`` each removal at distance 2 sent the
+       ICP cell with the IMA ID, SCCI and group state of the group that the
+       write named, and in the first round its stuff cell as well, in seeds 1
+       to 5 at two groups and 1 to 4 at eight. Link 7, which holds more
+       positions, did the same at distances 3 and 5. Each seed gave four to
+       seven such cells. With the patch seeds 1 to 4 pass at two and at eight
+       groups.
+     - 33 s (42 s at eight groups)
 
 Whenever a run removes a link, the link's LINK_STATUS is read right after
 the write, and bits 8 and 9 must read 0. In ``bist_stopped`` and at the end
diff --git a/tb/ima_bench_pkg.sv b/tb/ima_bench_pkg.sv
index 482aac5..16ca1ee 100644
--- a/tb/ima_bench_pkg.sv
+++ b/tb/ima_bench_pkg.sv
@@ -436,6 +436,9 @@ package ima_bench_pkg;
     int window_first;
     string not_idle [$];
     string odd_states [$];
+    icp_history group_history;
+    int group_ima_id;
+    string group_errors [$];
 
     function new(int number, icp_history shared);
       link = number;
@@ -446,6 +449,8 @@ package ima_bench_pkg;
       last_required = 0;
       window_cells = 0;
       window_first = KIND_IDLE;
+      group_history = null;
+      group_ima_id = -1;
       awaiting = 0;
       early_users = 0;
       last_early = -1;
@@ -778,6 +783,26 @@ package ima_bench_pkg;
         odd_states.push_back($sformatf("%s cell of ifsn %0d, offset %0d, scci %0d and ima id %02x, with group state %0d at %0t",
                                        kind_name(kind), ifsn, offset, payload[5], payload[6], payload[7][7:4], $time));
       end
+
+      // while the bench keeps the link in one group, every icp and stuff cell of the link holds a position of that group,
+      // also after the link was removed, and its icp cells join that group's sequence whatever ima id they carry
+      if (group_history != null) begin
+        logic [7:0] own [48];
+        string complaint;
+        if (int'(payload[6]) != group_ima_id) begin
+          group_errors.push_back($sformatf("%s cell of ifsn %0d and offset %0d at %0t carries ima id %02x, scci %0d and group state %0d, and its group has ima id %02x",
+                                           kind_name(kind), ifsn, offset, $time, payload[6], payload[5], payload[7][7:4], group_ima_id));
+        end
+        if (kind == KIND_ICP) begin
+          own = payload;
+          own[6] = 8'(group_ima_id);
+          complaint = group_history.take(own);
+          if (complaint != "") begin
+            group_errors.push_back($sformatf("icp cell of ifsn %0d and offset %0d at %0t, in the sequence of its group: %s", ifsn,
+                                             offset, $time, complaint));
+          end
+        end
+      end
       if (kind == KIND_ICP) begin
         if (icp_seen && ifsn < last_ifsn) begin
           frame_base += 256;
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index af65a25..aaa157b 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -387,6 +387,7 @@ module ima_chip_tb;
       "spread": return 14_000_000;
       "fill": return 10_000_000;
       "disable": return 80_000_000;
+      "removal": return 40_000_000;
       default: return 1_000_000;
     endcase
   endfunction
@@ -3431,6 +3432,309 @@ module ima_chip_tb;
           odd_total - disable_odd_reported));
   endtask
 
+  // link removal beside a second group, each link removed by a LINK_CFG write that names the other group
+  localparam int REMOVAL_ROUNDS = 16;
+  localparam int REMOVAL_ASSIGNED = 5;
+  localparam int REMOVAL_IDLE_CELLS = 4;
+  localparam int REMOVAL_RETURN = 2;
+  localparam int REMOVAL_WAIT_CELLS = 24;
+  localparam int REMOVAL_STUFF_FRAMES = 8;
+
+  int removal_members [2][$];
+  int removal_ima_id [2];
+  icp_history removal_history [2];
+  bit removal_excused [longint];
+  bit removal_written;
+  bit removal_watching;
+  int removal_idles;
+  int removal_stuff;
+  int removal_reported [8];
+
+  // a write of LINK_CFG whose last sck edge waits until the bench releases it
+  task automatic removal_write(int link, logic [31:0] value);
+    spi.hold_last = 1;
+    removal_written = 0;
+    fork
+      begin
+        write_register(REG_LINK_CFG + 16'(link), value);
+        removal_written = 1;
+      end
+    join_none
+    wait (spi.holding);
+  endtask
+
+  // the link has sent the cell distance positions before one of its icp cells. for a stuff event that icp cell must
+  // follow one with lsi 1.
+  task automatic removal_approach(int link, int distance, bit stuff_event, int round, output longint icp);
+    longint target;
+    int start;
+    int limit;
+    line_monitor monitor;
+    monitor = framer.monitor[link];
+    target = -1;
+    icp = -1;
+    limit = (stuff_event ? REMOVAL_STUFF_FRAMES : 3) * frame_cycles(framer.rotation.size());
+    start = clk_count;
+    while (clk_count - start < limit) begin
+      @(negedge clk_source);
+      if (!monitor.icp_seen || monitor.next_position < 0) begin
+        target = -1;
+        continue;
+      end
+      if (target < 0 || monitor.next_position > target) begin
+        icp = monitor.next_position / FRAME_LEN * FRAME_LEN + 16 * link;
+        while (icp - distance < monitor.next_position) begin
+          icp += FRAME_LEN;
+        end
+        target = icp - distance + 1;
+      end
+      if (stuff_event && !(monitor.last_lsi == 1 && icp - monitor.next_position < FRAME_LEN)) begin
+        continue;
+      end
+      if (monitor.next_position == target) begin
+        break;
+      end
+    end
+    check(monitor.next_position == target, $sformatf("round %0d: link %0d never reached position %0d%s", round, link, target,
+          stuff_event ? " before a stuff event" : ""));
+  endtask
+
+  // cells of a removed link until the write that adds it again: the positions assigned before its removal, stuff cells
+  // and idle cells, with idle cells alone once the assigned positions are sent
+  task automatic removal_watch(int link, longint in_progress, int round);
+    int cells;
+    line_monitor monitor;
+    monitor = framer.monitor[link];
+    cells = monitor.cells_in_sync;
+    removal_idles = 0;
+    removal_stuff = 0;
+    while (removal_watching) begin
+      @(negedge clk_source);
+      if (monitor.cells_in_sync == cells) begin
+        continue;
+      end
+      cells = monitor.cells_in_sync;
+      if (monitor.last_kind == KIND_IDLE) begin
+        removal_idles++;
+        continue;
+      end
+      if (monitor.last_kind == KIND_STUFF) begin
+        removal_stuff++;
+      end else begin
+        check(monitor.next_position - 1 <= in_progress + REMOVAL_ASSIGNED, $sformatf(
+              "round %0d: link %0d sent a %s cell at position %0d after its removal at position %0d", round, link,
+              kind_name(monitor.last_kind), monitor.next_position - 1, in_progress));
+      end
+      check(removal_idles < REMOVAL_IDLE_CELLS, $sformatf("round %0d: link %0d sent a %s cell after %0d idle cells", round, link,
+            kind_name(monitor.last_kind), removal_idles));
+      removal_idles = 0;
+    end
+  endtask
+
+  // icp and stuff cells that belong to another group, or break the sequence of their own group
+  function automatic void removal_report(string when);
+    for (int l = 0; l < 8; l++) begin
+      for (int n = removal_reported[l]; n < framer.monitor[l].group_errors.size(); n++) begin
+        check(0, $sformatf("%s: link %0d sent the %s", when, l, framer.monitor[l].group_errors[n]));
+      end
+      removal_reported[l] = framer.monitor[l].group_errors.size();
+    end
+  endfunction
+
+  task automatic removal_round(int group, int link, int distance, bit stuff_event, int round);
+    longint icp;
+    longint in_progress;
+    longint slowest;
+    int start;
+    logic [31:0] written;
+    logic [31:0] value;
+    string name;
+    line_monitor monitor;
+    monitor = framer.monitor[link];
+    wait_link_active(link, 8 * frame_cycles(framer.rotation.size()), 0);
+    removal_report($sformatf("before round %0d", round));
+
+    // a link of group 0 leaves with enable 0 and group 1, one of group 1 with 0, which names group 0
+    written = {25'd0, 3'(1 - group), 4'd0};
+    removal_write(link, written);
+    removal_approach(link, distance, stuff_event, round, icp);
+
+    // 1 to 20 bytes into the next cell the write takes effect, at the third clk edge after its last sck edge
+    cycles($urandom_range(1, 20) * 2 * framer.rotation.size());
+    @(negedge clk_source);
+    #1.1;
+    spi.hold_last = 0;
+    repeat (3) @(posedge clk_source);
+    #1.0;
+    in_progress = monitor.next_position;
+    slowest = -1;
+    foreach (removal_members[group][k]) begin
+      if (slowest < 0 || framer.monitor[removal_members[group][k]].next_position < slowest) begin
+        slowest = framer.monitor[removal_members[group][k]].next_position;
+      end
+    end
+    monitor.await_announcement(REMOVAL_ASSIGNED + 1);
+    removal_watching = 1;
+    fork
+      removal_watch(link, in_progress, round);
+    join_none
+    name = $sformatf("round %0d, link %0d of group %0d removed at distance %0d from its icp cell in frame %0d", round, link, group,
+                     distance, icp / FRAME_LEN);
+    $display("%0t %s, LINK_CFG %08x, position %0d in progress%s", $time, name, written, in_progress,
+             stuff_event ? ", a stuff event" : "");
+    wait (removal_written);
+    read_register(REG_LINK_STATUS + 16'(link), value);
+    check(value[9:8] == 2'b00, $sformatf("round %0d: link %0d keeps delineation or IMA frame synchronization after it left (status %08x)",
+          round, link, value));
+
+    // added again once it sends idle cells, and counted again from its next icp cell
+    start = clk_count;
+    while (removal_idles < REMOVAL_IDLE_CELLS && clk_count - start < REMOVAL_WAIT_CELLS * CELL_BYTES * 2 * framer.rotation.size()) begin
+      cycles(100);
+    end
+    check(removal_idles >= REMOVAL_IDLE_CELLS, $sformatf("round %0d: link %0d sent no %0d idle cells in a row within %0d cells of its removal",
+          round, link, REMOVAL_IDLE_CELLS, REMOVAL_WAIT_CELLS));
+    removal_write(link, {25'd0, 3'(group), 4'd1});
+    removal_watching = 0;
+    $display("%0t round %0d: link %0d added again after %0d idle cells, %0d stuff cells since its removal", $time, round, link,
+             removal_idles, removal_stuff);
+    monitor.count_positions();
+    @(negedge clk_source);
+    #1.1;
+    spi.hold_last = 0;
+    wait (removal_written);
+
+    // the cells that the link carried from two positions before the slowest link of its group may be lost
+    foreach (monitor.user_at[position]) begin
+      if (position >= slowest - REMOVAL_RETURN) begin
+        removal_excused[{8'(group), 32'(monitor.user_at[position])}] = 1;
+      end
+    end
+    removal_report(name);
+  endtask
+
+  task automatic run_removal();
+    int distances [2][8];
+    int pick;
+    int swap;
+    int group;
+    int turn;
+    int group_0_start;
+    int stuff_link;
+    int start;
+    int not_excused;
+    string first;
+    power_up();
+    removal_ima_id = '{8'h25, 8'h50};
+    removal_members[0] = '{5, 6, 7};
+    removal_members[1] = '{1, 2, 3};
+    for (int g = 0; g < 2; g++) begin
+      removal_history[g] = new();
+      foreach (removal_members[g][k]) begin
+        link_group[removal_members[g][k]] = g;
+        framer.delay_bytes[removal_members[g][k]] = 10 + 8 * removal_members[g][k];
+        framer.monitor[removal_members[g][k]].ima_id = removal_ima_id[g];
+        framer.monitor[removal_members[g][k]].group_ima_id = removal_ima_id[g];
+        framer.monitor[removal_members[g][k]].group_history = removal_history[g];
+      end
+    end
+
+    // link 7 skips one request in 200, so it holds up to four assigned positions and links 5 and 6 stuff
+    framer.skip_period[7] = 200;
+    framer.rotation = '{1, 2, 3, 5, 6, 7};
+    write_register(REG_CONTROL, 32'h0);
+    write_register(REG_WATCHDOG, 32'd4096);
+    write_register(REG_MAX_DELAY, 32'd120);
+    for (int g = 0; g < 2; g++) begin
+      write_register(REG_GROUP_CFG + 16'(g), {13'd0, 3'd1, 8'(removal_ima_id[g]), 7'd0, 1'b1});
+      foreach (removal_members[g][k]) begin
+        write_register(REG_LINK_CFG + 16'(removal_members[g][k]), {25'd0, 3'(g), 3'd0, 1'b1});
+      end
+    end
+    atm.base = 0;
+    atm.groups = groups_built;
+    atm.build_poll_list();
+    atm.running = 1;
+    offer_all(1);
+    wait_operational(0, 400_000);
+    wait_operational(1, 400_000);
+    wait_traffic(0, 20, 3 * frame_cycles(6));
+    wait_traffic(1, 20, 3 * frame_cycles(6));
+    for (int g = 0; g < 2; g++) begin
+      foreach (removal_members[g][k]) begin
+        framer.monitor[removal_members[g][k]].count_positions();
+      end
+      board.loss_allowed[g] = 1_000_000;
+    end
+
+    // link 5 or 6, whichever first announces a stuff event with lsi 1, leaves two cells before that event
+    stuff_link = -1;
+    start = clk_count;
+    while (stuff_link < 0 && clk_count - start < REMOVAL_STUFF_FRAMES * frame_cycles(6)) begin
+      @(negedge clk_source);
+      for (int l = 5; l <= 6; l++) begin
+        if (framer.monitor[l].icp_seen && framer.monitor[l].next_position >= 0 && framer.monitor[l].last_lsi == 1) begin
+          stuff_link = l;
+        end
+      end
+    end
+    check(stuff_link >= 0, $sformatf("links 5 and 6 announced no stuff event within %0d frames", REMOVAL_STUFF_FRAMES));
+    if (stuff_link < 0) begin
+      stuff_link = 6;
+    end
+    removal_round(0, stuff_link, 2, 1, 0);
+
+    // then each group takes the distances 1 to 8 in a random order on each of its links in turn, group 1 first and group 0
+    // from the link after that one
+    for (int g = 0; g < 2; g++) begin
+      for (int k = 0; k < 8; k++) begin
+        distances[g][k] = k + 1;
+      end
+      for (int k = 7; k > 0; k--) begin
+        pick = $urandom_range(0, k);
+        swap = distances[g][k];
+        distances[g][k] = distances[g][pick];
+        distances[g][pick] = swap;
+      end
+    end
+    group_0_start = stuff_link - 4;
+    for (int round = 1; round <= REMOVAL_ROUNDS; round++) begin
+      group = round % 2;
+      turn = (round - 1) / 2;
+      removal_round(group, removal_members[group][(turn + (group == 0 ? group_0_start : 0)) % 3], distances[group][turn], 0, round);
+    end
+
+    // every link back in its group, and both groups in traffic
+    for (int g = 0; g < 2; g++) begin
+      foreach (removal_members[g][k]) begin
+        wait_link_active(removal_members[g][k], 8 * frame_cycles(6), 0);
+      end
+      wait_operational(g, 2 * frame_cycles(6));
+      wait_traffic(g, 20, 2 * frame_cycles(6));
+    end
+    drain(30_000);
+    not_excused = 0;
+    for (int g = 0; g < 2; g++) begin
+      foreach (board.lost_numbers[g][k]) begin
+        if (!removal_excused.exists({8'(g), 32'(board.lost_numbers[g][k])})) begin
+          if (not_excused == 0) begin
+            first = $sformatf("cell %0d of group %0d", board.lost_numbers[g][k], g);
+          end
+          not_excused++;
+        end
+      end
+      foreach (removal_members[g][k]) begin
+        check(framer.monitor[removal_members[g][k]].early_users == 0, $sformatf("link %0d carried %0d user cells before it was announced again",
+              removal_members[g][k], framer.monitor[removal_members[g][k]].early_users));
+        framer.monitor[removal_members[g][k]].awaiting = 0;
+      end
+      check_group_counters(g);
+      $display("group %0d: %0d icp cells in its sequence, %0d cells lost", g, removal_history[g].cells, board.lost[g]);
+    end
+    check(not_excused == 0, $sformatf("%0d cells lost that no link carried near its removal, the first %s", not_excused, first));
+    removal_report("after the rounds");
+  endtask
+
   // differential delay and stopped groups
   localparam int DIFF_CELLS = 138;
   localparam int LARGEST_DELAY = 144;
@@ -3960,6 +4264,7 @@ module ima_chip_tb;
       "tx_clav": run_tx_clav();
       "spread": run_spread();
       "disable": run_disable();
+      "removal": run_removal();
       default: check(0, $sformatf("no run named %s", test_name));
     endcase
     finish_run();
