diff --git a/tb/README.rst b/tb/README.rst
index 38a3af0..fddf67c 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -37,7 +37,10 @@ Models
        a link whose lead is raised takes every request until it is that far
        ahead of the others. With a spread set, each cycle serves a link picked
        at random among those less than the spread ahead of the link furthest
-       behind.
+       behind. It can require that every cell of a link whose first byte
+       answers a request from a chosen cycle on, and before a second one once
+       that is set, be an idle cell, but for a stuff cell first and a user or
+       filler cell first or after that stuff cell.
    * - ``line_monitor``
      - Decodes each link's transmit line: HEC delineation, descrambling,
        OAM label, CRC-10, filler bytes, ICP offset, link ID, IMA ID and fixed
@@ -52,7 +55,9 @@ Models
        active.
        While the bench counts the positions of a link, an idle cell takes
        none and the frame goes on across it, so a frame short of a cell fails
-       even where the link also sent idle cells.
+       even where the link also sent idle cells. It lists every ICP and stuff
+       cell whose group state is none of 0, 1, 7 and 9, and every cell other
+       than an idle cell that the framer required to be idle.
    * - ``icp_history``
      - The last ICP cell of each group, by IMA ID, over all the group's
        links in the order the cells leave the chip. Octets 12 to 49 (payload
@@ -64,7 +69,8 @@ Models
        a register read shows a group operational or a link active, the next
        ICP cell of the group that starts after it must carry group state 9,
        or Rx state 7 and Tx state 6 or 7 for that link. A reset of the chip
-       clears the history.
+       clears the history, and the bench drops the states read for a group when
+       it disables that group.
    * - ``ima_tb_atm``
      - ATM layer on the UTOPIA Level 2 bus. It polls every address in turn,
        sends cells to the groups with room and takes cells from the groups
@@ -525,6 +531,60 @@ the sign-off's list either.
        of the take-over rounds were lost.
      - 14 s
 
+The run below is made with the chip built at its default of two groups
+(``make groups-two``) and at eight (``make groups``), and it is not in the
+sign-off's list either.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 72 12
+
+   * - Plusargs
+     - Checks
+     - CPU time
+   * - ``+test=disable``
+     - Group 0 on links 0 to 2 and group 1 on link 5, with the ATM layer
+       sending to both at its full rate. Link 1 skips one request in 200, so it
+       holds up to four assigned positions while links 0 and 2 wait for it.
+       Sixteen rounds disable group 1 and group 0 in turn, each group once at
+       each distance from 1 to 8 in a random order and group 0 on each of its
+       links in turn: the link sends the cell that many positions before its
+       next ICP cell, and 1 to 20 bytes into the next cell the disable takes
+       effect. The SPI master holds the last ``spi_sck`` edge of the write to
+       GROUP_CFG until then, and the write takes effect at the third ``clk``
+       edge after that edge (two synchronizer stages and the edge detection).
+       Every cell of the group's links whose first byte answers a request that
+       the chip samples after that edge must be an idle cell, up to the last
+       ``spi_sck`` edge of the write that enables the group again, but for the
+       stuff cell of an ICP cell in transmission at the disable and the user
+       or filler cell already handed to the link's transmit engine, as the
+       specification's IMA OAM cells section allows. The framer sees a byte three ``fr_clk`` cycles after
+       its request, so the cell in progress at the disable is allowed,
+       whatever of it is still on the bus.
+       The ATM layer ends its transfers before each write takes effect and
+       starts none until the new enable has crossed to ``utp_clk``, because the
+       group enables must change only while the UTOPIA bus is idle, and it
+       leaves the disabled group alone until the group is back. No ICP or stuff
+       cell on any link may carry a group state other than 0, 1, 7 or 9, and
+       GROUP_STATUS of the disabled group must read 0x0F in bits 7:0. The group
+       must be operational again with every link active within eight frames and
+       pass 20 cells. The cells lost that no link carried, which were discarded
+       from the assigned positions, may number at most four per link of the
+       group, and every other cell lost must lie at or after the second
+       position before the one in progress on the group's slowest link at the
+       disable, because the line delays a link by under a cell. In every round
+       the other group must stay operational with every link active, pass 20
+       cells and lose none. After the rounds each group must pass at least 97%
+       of the cells that it passed in 100,000 cycles before them, with none
+       lost, and the group counters must match. Without
+       ``eco/71-tx-disabled-group.patch`` the links sent every assigned
+       position after the disable, and three or four ICP cells with group state
+       15 in each of four seeds at two and at eight groups. With it no cell
+       carries state 15, but each link still sends the cell that its transmit
+       engine holds at the disable unless that is an ICP cell, and a stuff cell
+       after an ICP cell in progress, so 15 of the 16 rounds fail.
+     - 90 s (115 s at eight groups)
+
 Whenever a run removes a link, the link's LINK_STATUS is read right after
 the write, and bits 8 and 9 must read 0. In ``bist_stopped`` and at the end
 of ``workload`` the framer no longer presents the link, so its receive side
diff --git a/tb/ima_bench_pkg.sv b/tb/ima_bench_pkg.sv
index caaa16b..482aac5 100644
--- a/tb/ima_bench_pkg.sv
+++ b/tb/ima_bench_pkg.sv
@@ -21,9 +21,23 @@ package ima_bench_pkg;
   localparam int FRAME_CODE = 2;
   localparam int STATE_USABLE = 6;
   localparam int STATE_ACTIVE = 7;
+  localparam int GROUP_START_UP = 0;
+  localparam int GROUP_START_UP_ACK = 1;
+  localparam int GROUP_INSUFFICIENT_LINKS = 7;
   localparam int GROUP_OPERATIONAL = 9;
   localparam int GROUP_NOT_CONFIGURED = 15;
 
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_USER: return "user";
+      KIND_FILLER: return "filler";
+      KIND_ICP: return "icp";
+      KIND_STUFF: return "stuff";
+      KIND_IDLE: return "idle";
+      default: return "other";
+    endcase
+  endfunction
+
   function automatic logic [7:0] cell_byte(cell_t cell_data, int index);
     return cell_data[(CELL_BYTES-1-index)*8 +: 8];
   endfunction
@@ -297,6 +311,15 @@ package ima_bench_pkg;
       expected_from[ima_id] = $realtime + 10_000.0;
     endfunction
 
+    // a state read from the registers no longer holds once the group is disabled
+    function void drop_expectations(int ima_id);
+      expected_group.delete(ima_id);
+      for (int l = 0; l < 8; l++) begin
+        expected_rx.delete(8 * ima_id + l);
+      end
+      expected_from.delete(ima_id);
+    endfunction
+
     function void expect_link(int ima_id, int link, int rx_state);
       expected_rx[8 * ima_id + link] = rx_state;
       expected_from[ima_id] = $realtime + 10_000.0;
@@ -407,12 +430,22 @@ package ima_bench_pkg;
     bit carried_when_left [longint];
     bit counting;
     int counted_icps;
+    bit idle_required;
+    bit last_required;
+    int window_cells;
+    int window_first;
+    string not_idle [$];
+    string odd_states [$];
 
     function new(int number, icp_history shared);
       link = number;
       history = shared;
       counting = 0;
       counted_icps = 0;
+      idle_required = 0;
+      last_required = 0;
+      window_cells = 0;
+      window_first = KIND_IDLE;
       awaiting = 0;
       early_users = 0;
       last_early = -1;
@@ -627,6 +660,31 @@ package ima_bench_pkg;
       end else if (kind != KIND_ICP) begin
         log_position(kind, payload);
       end
+
+      // a cell that the framer marked at its first byte, after its link's group was disabled. the first of them may
+      // be the stuff cell of an icp cell in transmission at the disable, and the first or the one after that stuff
+      // cell the user or filler cell already handed to the link's transmit engine
+      if (idle_required && !last_required) begin
+        window_cells = 0;
+        window_first = kind;
+      end
+      if (idle_required && kind != KIND_IDLE
+          && !(window_cells == 0 && (kind == KIND_USER || kind == KIND_FILLER || kind == KIND_STUFF))
+          && !(window_cells == 1 && window_first == KIND_STUFF && (kind == KIND_USER || kind == KIND_FILLER))) begin
+        if (kind == KIND_USER) begin
+          not_idle.push_back($sformatf("user cell %0d of group %0d at %0t", int'({payload[1], payload[2], payload[3], payload[4]}),
+                                       payload[0], $time));
+        end else if (kind == KIND_ICP || kind == KIND_STUFF) begin
+          not_idle.push_back($sformatf("%s cell (ifsn %0d, offset %0d, group state %0d) at %0t", kind_name(kind), payload[2],
+                                       payload[3], payload[7][7:4], $time));
+        end else begin
+          not_idle.push_back($sformatf("%s cell with header %08x at %0t", kind_name(kind), header, $time));
+        end
+      end
+      last_required = idle_required;
+      if (idle_required) begin
+        window_cells++;
+      end
       count[kind]++;
       last_kind = kind;
       if (lenient > 0) begin
@@ -714,6 +772,12 @@ package ima_bench_pkg;
           counted_icps++;
         end
       end
+
+      // the chip sends the group states 0, 1, 7 and 9 alone
+      if (!(int'(payload[7][7:4]) inside {GROUP_START_UP, GROUP_START_UP_ACK, GROUP_INSUFFICIENT_LINKS, GROUP_OPERATIONAL})) begin
+        odd_states.push_back($sformatf("%s cell of ifsn %0d, offset %0d, scci %0d and ima id %02x, with group state %0d at %0t",
+                                       kind_name(kind), ifsn, offset, payload[5], payload[6], payload[7][7:4], $time));
+      end
       if (kind == KIND_ICP) begin
         if (icp_seen && ifsn < last_ifsn) begin
           frame_base += 256;
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index ddae470..af65a25 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -386,6 +386,7 @@ module ima_chip_tb;
       "tx_clav": return 8_000_000;
       "spread": return 14_000_000;
       "fill": return 10_000_000;
+      "disable": return 80_000_000;
       default: return 1_000_000;
     endcase
   endfunction
@@ -3068,6 +3069,368 @@ module ima_chip_tb;
     check_group_counters(1);
   endtask
 
+  // a group disabled one to eight cells before an icp cell of one of its links, while the other group passes traffic.
+  // the positions already assigned to its links are dropped, so after the cell in progress they send idle cells, and
+  // no icp or stuff cell may carry group state 15. group 1 on link 5 and group 0 on links 0 to 2 take turns.
+  localparam int DISABLE_ROUNDS = 16;
+  localparam int DISABLE_IDLE_CELLS = 12;
+  localparam int DISABLE_HELD = 4;
+  localparam int DISABLE_RETURN = 2;
+  localparam int DISABLE_WINDOW = 100_000;
+  localparam int DISABLE_RATE_PERCENT = 97;
+
+  int disable_members [2][$];
+  int disable_odd_reported;
+
+  // user cells of both groups over a window, with none lost
+  task automatic disable_rates(string when, output int cells [2]);
+    int lost_before [2];
+    int received_before [2];
+    for (int g = 0; g < 2; g++) begin
+      lost_before[g] = board.lost[g];
+      received_before[g] = board.received[g];
+    end
+    cycles(DISABLE_WINDOW);
+    for (int g = 0; g < 2; g++) begin
+      cells[g] = board.received[g] - received_before[g];
+      $display("%0t group %0d %s: %0d cells in %0d cycles, %0d lost", $time, g, when, cells[g], DISABLE_WINDOW,
+               board.lost[g] - lost_before[g]);
+      check(board.lost[g] == lost_before[g], $sformatf("group %0d %s: %0d cells lost in %0d cycles", g, when,
+            board.lost[g] - lost_before[g], DISABLE_WINDOW));
+    end
+  endtask
+
+  // the other group must stay operational with every link active
+  task automatic disable_neighbour(int group, int round, string when);
+    logic [31:0] value;
+    read_register(REG_GROUP_STATUS + 16'(group), value);
+    check(value[4] && value[3:0] == 4'(GROUP_OPERATIONAL), $sformatf("round %0d: group %0d status %08x %s", round, group, value,
+          when));
+    foreach (disable_members[group][k]) begin
+      read_register(REG_LINK_STATUS + 16'(disable_members[group][k]), value);
+      check(value[2:0] == 3'(STATE_ACTIVE) && value[5:3] == 3'(STATE_ACTIVE), $sformatf("round %0d: link %0d status %08x %s", round,
+            disable_members[group][k], value, when));
+    end
+  endtask
+
+  // a write of GROUP_CFG whose last sck edge waits until the bench releases it
+  bit disable_written;
+
+  task automatic disable_write(int group, bit enable);
+    spi.hold_last = 1;
+    disable_written = 0;
+    fork
+      begin
+        write_register(REG_GROUP_CFG + 16'(group), {13'd0, 3'd1, 8'h40 + 8'(group), 7'd0, enable});
+        disable_written = 1;
+      end
+    join_none
+    wait (spi.holding);
+  endtask
+
+  // a group enable changes only while the utopia bus is idle, because the utopia side takes it through a synchronizer.
+  // the atm layer ends its transfers and starts none until the new value has crossed.
+  bit saved_offer [MAX_GROUPS];
+  bit saved_take [MAX_GROUPS];
+  int saved_foreign_share;
+
+  task automatic utopia_pause();
+    for (int g = 0; g < MAX_GROUPS; g++) begin
+      saved_offer[g] = atm.offer[g];
+      saved_take[g] = atm.take[g];
+      atm.offer[g] = 0;
+      atm.take[g] = 0;
+    end
+    saved_foreign_share = atm.foreign_share;
+    atm.foreign_share = 0;
+    while (atm.tx_state != 0 || atm.rx_state != 0 || atm.capture_target >= 0 || atm.next_capture_target >= 0) begin
+      @(posedge clk_source);
+    end
+  endtask
+
+  task automatic utopia_resume();
+    repeat (4) @(posedge utp_clk);
+    for (int g = 0; g < MAX_GROUPS; g++) begin
+      atm.offer[g] = saved_offer[g];
+      atm.take[g] = saved_take[g];
+    end
+    atm.foreign_share = saved_foreign_share;
+  endtask
+
+  task automatic disable_round(int group, int link, int distance, int round);
+    int other;
+    int lost_other;
+    int received_other;
+    int lost_index;
+    int odd_before [8];
+    int not_idle_before [8];
+    int sent_before [$];
+    int discarded;
+    int carried_lost;
+    int misplaced;
+    int start;
+    bit carried;
+    bit near [int];
+    string counts;
+    string first;
+    longint target;
+    longint icp;
+    longint slowest;
+    longint key;
+    logic [31:0] value;
+    line_monitor monitor;
+    other = 1 - group;
+    monitor = framer.monitor[link];
+    lost_other = board.lost[other];
+    received_other = board.received[other];
+    lost_index = board.lost_numbers[group].size();
+    for (int l = 0; l < 8; l++) begin
+      odd_before[l] = framer.monitor[l].odd_states.size();
+      not_idle_before[l] = framer.monitor[l].not_idle.size();
+    end
+
+    // the write shifts in beforehand
+    disable_write(group, 0);
+
+    // the link has sent the cell distance positions before its next icp cell
+    target = -1;
+    start = clk_count;
+    while (clk_count - start < 3 * frame_cycles(framer.rotation.size())) begin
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
+      if (monitor.next_position == target) begin
+        break;
+      end
+    end
+    check(monitor.next_position == target, $sformatf("round %0d: link %0d never reached position %0d", round, link, target));
+
+    // a few bytes into the next cell, with the utopia bus idle, the write takes effect at the third clk edge after sck
+    // rises. a cell whose first byte answers a request that the chip samples after that edge must be an idle cell. the
+    // atm layer leaves the group alone until it is back, because its last poll answers predate the disable.
+    atm.offer[group] = 0;
+    atm.take[group] = 0;
+    cycles($urandom_range(1, 20) * 2 * framer.rotation.size());
+    utopia_pause();
+    @(negedge clk_source);
+    #1.1;
+    spi.hold_last = 0;
+    repeat (3) @(posedge clk_source);
+    #1.0;
+    slowest = -1;
+    foreach (disable_members[group][k]) begin
+      framer.idle_from[disable_members[group][k]] = framer.cycle;
+      framer.idle_until[disable_members[group][k]] = -1;
+      sent_before.push_back(framer.monitor[disable_members[group][k]].cells_in_sync);
+      if (slowest < 0 || framer.monitor[disable_members[group][k]].next_position < slowest) begin
+        slowest = framer.monitor[disable_members[group][k]].next_position;
+      end
+    end
+    framer.history.drop_expectations('h40 + group);
+    utopia_resume();
+    $display("%0t round %0d: group %0d disabled %0d cells before the icp cell of link %0d in frame %0d, slowest link at position %0d",
+             $time, round, group, distance, link, icp / FRAME_LEN, slowest);
+    wait (disable_written);
+
+    // idle cells on every link of the group
+    start = clk_count;
+    foreach (disable_members[group][k]) begin
+      while (framer.monitor[disable_members[group][k]].cells_in_sync < sent_before[k] + DISABLE_IDLE_CELLS
+             && clk_count - start < 2 * DISABLE_IDLE_CELLS * CELL_BYTES * 2 * framer.rotation.size()) begin
+        cycles(200);
+      end
+    end
+    read_register(REG_GROUP_STATUS + 16'(group), value);
+    check(value[7:0] == 8'(GROUP_NOT_CONFIGURED), $sformatf("round %0d: group %0d disabled, status %08x", round, group, value));
+    disable_neighbour(other, round, "while the other group was disabled");
+
+    // a cell that a link carried can still be lost at the positions that the group's receive side had not forwarded:
+    // from two before the position in progress on the slowest link, since the line delays a link by under a cell
+    foreach (disable_members[group][k]) begin
+      line_monitor member;
+      member = framer.monitor[disable_members[group][k]];
+      foreach (member.user_at[position]) begin
+        if (position >= slowest - DISABLE_RETURN) begin
+          near[member.user_at[position]] = 1;
+        end
+      end
+    end
+
+    // enabled again, which ends the cells that must be idle at the last sck edge of the write. the group starts again
+    // at frame 0, so the lines' positions are counted afresh.
+    foreach (disable_members[group][k]) begin
+      framer.monitor[disable_members[group][k]].announced.delete();
+      framer.monitor[disable_members[group][k]].clear_positions();
+      framer.monitor[disable_members[group][k]].count_positions();
+    end
+    disable_write(group, 1);
+    utopia_pause();
+    foreach (disable_members[group][k]) begin
+      framer.idle_until[disable_members[group][k]] = framer.cycle;
+    end
+    @(negedge clk_source);
+    #1.1;
+    spi.hold_last = 0;
+    repeat (3) @(posedge clk_source);
+    utopia_resume();
+    wait (disable_written);
+
+    // back in service, with user cells on every link
+    wait_operational(group, 8 * frame_cycles(framer.rotation.size()));
+    foreach (disable_members[group][k]) begin
+      wait_link_active(disable_members[group][k], 4 * frame_cycles(framer.rotation.size()));
+    end
+    atm.offer[group] = 1;
+    atm.take[group] = 1;
+    wait_traffic(group, 20, 2 * frame_cycles(framer.rotation.size()));
+    foreach (disable_members[group][k]) begin
+      framer.idle_from[disable_members[group][k]] = -1;
+    end
+
+    // states and cells sent after the disable
+    for (int l = 0; l < 8; l++) begin
+      for (int n = odd_before[l]; n < framer.monitor[l].odd_states.size(); n++) begin
+        check(0, $sformatf("round %0d, group %0d disabled: link %0d sent the %s", round, group, l, framer.monitor[l].odd_states[n]));
+        disable_odd_reported++;
+      end
+    end
+    counts = "";
+    first = "";
+    foreach (disable_members[group][k]) begin
+      int l;
+      l = disable_members[group][k];
+      counts = {counts, counts == "" ? "" : ", ", $sformatf("%0d on link %0d", framer.monitor[l].not_idle.size() - not_idle_before[l], l)};
+      if (first == "" && framer.monitor[l].not_idle.size() > not_idle_before[l]) begin
+        first = $sformatf("link %0d: %s", l, framer.monitor[l].not_idle[not_idle_before[l]]);
+      end
+    end
+    check(first == "", $sformatf("round %0d: group %0d sent cells other than idle cells after its disable (%s), the first on %s", round,
+          group, counts, first));
+
+    // the cells lost are those discarded from the assigned positions, which no link carried, and those that the receive
+    // side had not forwarded
+    discarded = 0;
+    carried_lost = 0;
+    misplaced = 0;
+    for (int n = lost_index; n < board.lost_numbers[group].size(); n++) begin
+      key = {8'(group), 32'(board.lost_numbers[group][n])};
+      carried = 0;
+      foreach (disable_members[group][k]) begin
+        carried |= framer.monitor[disable_members[group][k]].carried.exists(key);
+      end
+      if (!carried) begin
+        discarded++;
+      end else if (near.exists(board.lost_numbers[group][n])) begin
+        carried_lost++;
+      end else begin
+        misplaced++;
+        check(0, $sformatf("round %0d: group %0d lost cell %0d, which a link carried before position %0d", round, group,
+              board.lost_numbers[group][n], slowest - DISABLE_RETURN));
+      end
+    end
+    $display("%0t round %0d: group %0d operational again, %0d cells discarded, %0d carried and lost, group %0d passed %0d cells",
+             $time, round, group, discarded, carried_lost + misplaced, other, board.received[other] - received_other);
+    check(discarded <= DISABLE_HELD * disable_members[group].size(), $sformatf("round %0d: group %0d lost %0d cells that no link carried, more than %0d per link",
+          round, group, discarded, DISABLE_HELD));
+    check(board.lost[other] == lost_other, $sformatf("round %0d: group %0d lost %0d cells while group %0d was disabled", round,
+          other, board.lost[other] - lost_other, group));
+    check(board.received[other] >= received_other + 20, $sformatf("round %0d: group %0d passed only %0d cells while group %0d was disabled",
+          round, other, board.received[other] - received_other, group));
+    disable_neighbour(other, round, "after the other group came back");
+  endtask
+
+  task automatic run_disable();
+    int min_links [MAX_GROUPS] = '{default: 1};
+    int distances [2][8];
+    int rate_before [2];
+    int rate_after [2];
+    int pick;
+    int swap;
+    int group;
+    int turn;
+    int odd_total;
+    power_up();
+    for (int l = 0; l < 3; l++) begin
+      link_group[l] = 0;
+      framer.delay_bytes[l] = 10 + 20 * l;
+      disable_members[0].push_back(l);
+    end
+    link_group[5] = 1;
+    framer.delay_bytes[5] = 20;
+    disable_members[1].push_back(5);
+
+    // link 1 skips one request in 200, so that it holds up to four assigned positions while links 0 and 2 wait for it
+    framer.skip_period[1] = 200;
+    framer.rotation = '{0, 1, 2, 5};
+    atm.tx_gap = 0;
+    configure(0, min_links, 4096, 120);
+    offer_all(1);
+    wait_operational(0, 400_000);
+    wait_operational(1, 400_000);
+    for (int g = 0; g < 2; g++) begin
+      foreach (disable_members[g][k]) begin
+        wait_link_active(disable_members[g][k], 200_000);
+      end
+    end
+    wait_traffic(0, 20, 3 * frame_cycles(4));
+    wait_traffic(1, 20, 3 * frame_cycles(4));
+    for (int g = 0; g < 2; g++) begin
+      foreach (disable_members[g][k]) begin
+        framer.monitor[disable_members[g][k]].count_positions();
+      end
+    end
+    disable_rates("before the rounds", rate_before);
+
+    // each group takes the distances 1 to 8 in a random order, group 0 with each of its links in turn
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
+      board.loss_allowed[g] = 1_000_000;
+    end
+    for (int round = 0; round < DISABLE_ROUNDS; round++) begin
+      group = round % 2 == 0 ? 1 : 0;
+      turn = round / 2;
+      disable_round(group, disable_members[group][turn % disable_members[group].size()], distances[group][turn], round);
+    end
+
+    // the groups pass their traffic as before
+    for (int g = 0; g < 2; g++) begin
+      board.loss_allowed[g] = board.lost[g];
+    end
+    disable_rates("after the rounds", rate_after);
+    for (int g = 0; g < 2; g++) begin
+      check(rate_after[g] * 100 >= rate_before[g] * DISABLE_RATE_PERCENT, $sformatf("group %0d passed %0d cells after the rounds, %0d before",
+            g, rate_after[g], rate_before[g]));
+    end
+    drain(30_000);
+    check_group_counters(0);
+    check_group_counters(1);
+
+    // nor outside the rounds
+    odd_total = 0;
+    for (int l = 0; l < 8; l++) begin
+      odd_total += framer.monitor[l].odd_states.size();
+    end
+    check(odd_total == disable_odd_reported, $sformatf("%0d icp or stuff cells outside the rounds carried a group state other than 0, 1, 7 or 9",
+          odd_total - disable_odd_reported));
+  endtask
+
   // differential delay and stopped groups
   localparam int DIFF_CELLS = 138;
   localparam int LARGEST_DELAY = 144;
@@ -3596,6 +3959,7 @@ module ima_chip_tb;
       "reserve": run_reserve();
       "tx_clav": run_tx_clav();
       "spread": run_spread();
+      "disable": run_disable();
       default: check(0, $sformatf("no run named %s", test_name));
     endcase
     finish_run();
diff --git a/tb/ima_tb_framer.sv b/tb/ima_tb_framer.sv
index 20084d5..e5718d4 100644
--- a/tb/ima_tb_framer.sv
+++ b/tb/ima_tb_framer.sv
@@ -57,6 +57,8 @@ module ima_tb_framer
   int icp_alarm_link [8];
   bit record [8];
   int source [8];
+  int idle_from [8];
+  int idle_until [8];
 
   // state and results
   line_monitor monitor [8];
@@ -108,6 +110,8 @@ module ima_tb_framer
       icp_alarm_link[l] = 0;
       record[l] = 0;
       source[l] = l;
+      idle_from[l] = -1;
+      idle_until[l] = -1;
       request_count[l] = 0;
       held_requests[l] = 0;
       tx_served[l] = 0;
@@ -140,6 +144,13 @@ module ima_tb_framer
     int position;
     entry_t item;
     position = monitor[link].push(value);
+
+    // a cell whose first byte answers a request from cycle idle_from on, and before idle_until once that is set, must
+    // be an idle cell
+    if (position == 0) begin
+      monitor[link].idle_required = idle_from[link] >= 0 && cycle - TX_LATENCY >= idle_from[link]
+                                    && (idle_until[link] < 0 || cycle - TX_LATENCY < idle_until[link]);
+    end
     item.value = value;
     item.index = 8'(position);
     item.icp = position >= 7 && {monitor[link].current[0], monitor[link].current[1], monitor[link].current[2],
diff --git a/tb/ima_tb_spi.sv b/tb/ima_tb_spi.sv
index 3ae3416..89e3e61 100644
--- a/tb/ima_tb_spi.sv
+++ b/tb/ima_tb_spi.sv
@@ -16,11 +16,17 @@ module ima_tb_spi (
 
   int transactions;
 
+  // the last rising edge of a frame can wait for the bench, which then places the moment a write takes effect
+  bit hold_last;
+  bit holding;
+
   initial begin
     spi_sck = 1'b0;
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
     transactions = 0;
+    hold_last = 0;
+    holding = 0;
   end
 
   // mode 0: mosi set while sck is low, miso taken at the rising edge
@@ -31,6 +37,11 @@ module ima_tb_spi (
     for (int i = bits - 1; i >= 0; i--) begin
       spi_mosi = outgoing[i];
       #(HALF_PERIOD_NS);
+      if (i == 0 && hold_last) begin
+        holding = 1;
+        wait (!hold_last);
+        holding = 0;
+      end
       spi_sck = 1'b1;
       incoming[i] = spi_miso;
       #(HALF_PERIOD_NS);
