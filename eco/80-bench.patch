diff --git a/tb/README.rst b/tb/README.rst
index a47ae7d..d514c4b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -21,14 +21,18 @@ Models
        request skipped in every N), a transmit hold, an alarm and a pause that
        start at a chosen byte of a cell. An alarm can also end at a cell
        boundary a chosen number of cells after the link's n-th ICP cell, and a
-       link's delay can grow by one byte in every few of its cycles. It can
-       flip a bit in an ICP cell or a stuff cell, which breaks its CRC-10, or
-       in the HEC of a number of consecutive received cells.
+       link's delay can grow by one byte in every few of its cycles. A pause
+       can also wait for the start of a cell that follows a user cell. It can
+       flip a bit in an ICP cell or a stuff cell, which breaks its CRC-10, in
+       the IFSN of the first ICP cell of a stuff event, or in the HEC of a
+       number of consecutive received cells. It counts the transmit requests
+       that a hold suppressed.
    * - ``line_monitor``
      - Decodes each link's transmit line: HEC delineation, descrambling,
        OAM label, CRC-10, filler bytes, ICP offset, link ID, IMA ID and fixed
        bytes, IFSN sequence, 128 cells per frame and stuff events. It counts
-       the cells of each kind and records which user cells the link carried.
+       the cells of each kind, records which user cells the link carried and,
+       from the last ICP cell on, the position at which each was sent.
    * - ``ima_tb_atm``
      - ATM layer on the UTOPIA Level 2 bus. It polls every address in turn,
        sends cells to the groups with room and takes cells from the groups
@@ -39,10 +43,16 @@ Models
        keep up. The fifth byte it sends is corrupted, because the chip must
        ignore it. It can cut every n-th cell after 1 to 52 bytes, in turn by
        the start of the next cell and by the selection of the other PHY
-       device.
+       device, and send a burst of one-byte cells to a group, each cut by the
+       start of the next.
    * - ``ima_tb_phy``
      - A second PHY device on the same bus at address 20, which takes and
        sends its own cells.
+   * - ``stripe_errors``
+     - Reference order of the transmit side. Position by position, and at
+       each position over the group's links in LID order, the user cells must
+       follow the order in which the group's cells were sent, over the
+       positions that every link of the group has sent.
    * - ``cell_board``
      - Reference model of the cell path. Cell n of group g is a fixed
        function of (g, n), so each received cell is compared byte for byte,
@@ -78,7 +88,9 @@ Runs
    * - ``+test=workload``
      - All eight links at the full framer rate, group 0 with link 0 and
        group 1 with links 1 to 7, per-link delays of 5 to 264 bytes and rate
-       offsets on links 3 and 6. Prints ``FIGURE rx_cells_per_100k_cycles``
+       offsets on links 3 and 6, and link 4 held 2.5 cells behind the other
+       links of group 1 on transmit during start-up. Prints
+       ``FIGURE rx_cells_per_100k_cycles``
        over 100,000 cycles and needs at least 850. Every link must carry at least
        twice as many user cells as fillers in that window, because the UTOPIA
        port carries a little less than the framer bus and the last link of a
@@ -86,7 +98,9 @@ Runs
        and the group and link counters (stuff cells included) must agree with
        the cells seen. The differential delay in LINK_STATUS of every link
        must match the framer's delays against the slowest link of its group,
-       within one cell below and two above.
+       within one cell below and two above, where a held transmit request
+       adds a byte and a stuff cell a cell. The user cells of group 1 must
+       keep the reference transmit order over the measured window.
      - 13.1 s
    * - ``+test=bist``
      - One link in traffic, MBIST loaded through the TAP, status read until
@@ -105,7 +119,9 @@ Runs
        not have moved. Then ``utp_clk`` runs again and group 0 starts on
        links 6 and 7. Once link 6 has IMA frame synchronization, and before
        the group is operational, its line stops and it is removed, so that it
-       keeps delineation and synchronization. The group must become
+       keeps delineation and synchronization. Link 6 must then read
+       LINK_STATUS bits 8 and 9 as 0, because a link that is not enabled is
+       held in HUNT. The group must become
        operational on link 7 within 80,000 cycles and pass 20 cells with none
        lost and its group counters right. A port B collar whose clock stays stopped is checked
        by ``tests/bist_escape``, because the pins cannot stop it.
@@ -130,7 +146,8 @@ Runs
    * - ``+test=links``
      - Group 0 on link 0 in traffic, link 1 added while an ICP cell of link 0
        arrives with a CRC-10 error (counted, and no state or cell may change),
-       link 1 held back two cells on transmit so that link 0 must stuff, then
+       link 1 held back two cells on transmit so that link 0 must stuff, with
+       the user cells in the reference transmit order over two frames, then
        a framer alarm on link 1 at byte 30 of a cell and a stop of link 0 at
        byte 20 of a cell without an alarm for four watchdog periods. The group
        must come back and carry traffic. Then link 1, which leads link 0 by at
@@ -189,14 +206,20 @@ Runs
        set to 64 cycles for 10,000 cycles, which must skip no position (group
        counter 7 stays 0) and lose no cell while both links deliver their
        bytes. Every fifth cell sent meanwhile is cut short, so each group
-       gets at least five short cells. No cell may leave from them, the cells
-       after them must arrive intact, and group counter 8 must equal the short
-       cells sent to the group.
+       gets at least five short cells, and halfway through each group gets a
+       burst of 40 one-byte cells, far more than 15 between two visits of
+       its counter. No cell may leave from them, the cells after them must
+       arrive intact, and group counter 8 must equal the short cells sent to
+       the group.
      - 2.9 s
    * - ``+test=lods``
-     - Group 0 on links 0, 1 and 2 with MAX_DELAY at 4 cells, in traffic
-       until all three are active. Link 2 then slows to half its rate until it
-       is 7 cells late. A frame later link 2 alone must show LODS (bit 11 and
+     - Group 0 on links 0, 1 and 2 with MAX_DELAY at 4 cells, link 2 exactly
+       4 cells behind link 0, in traffic until all three are active. Link 2
+       must then stay in the aligned set for about 21,000 cycles (about 140
+       rounds of the aligner): 24 reads of its LINK_STATUS without LODS and
+       with Rx active, the SCCI of the group unchanged, so that no link state
+       or defect changed in between, and no cell lost. Link 2 then slows to
+       half its rate until it is 7 cells behind link 0. A frame later link 2 alone must show LODS (bit 11 and
        defect 3) and have left the group, while links 0 and 1 stay active
        without a defect and the group operational. After two more frames,
        which the far end needs to announce a set without link 2, the group
@@ -205,13 +228,23 @@ Runs
        that link 2 carried.
      - 4.4 s
    * - ``+test=stuff``
-     - Group 0 on links 0 and 1. Link 1 is held one cell on transmit during
-       start-up, so that link 0 stuffs once traffic flows, and the CRC-10 of
-       that stuff cell is broken on the way back. Over the next three frames
-       no cell may be lost or come out of order, link 0 must stay active with
-       IMA frame synchronization and no LIF (link counter 5 at 0), its stuff
-       counter must equal the stuff cells sent and its ICP CRC-10 error
-       counter must read 1.
+     - Group 1 on links 0 and 1. Link 1 is held two cells on transmit during
+       start-up, so that link 0 stuffs twice once traffic flows, and the
+       CRC-10 of the first stuff cell is broken on the way back. Over the next
+       three frames no cell may be lost or come out of order, link 0 must stay
+       active with IMA frame synchronization and no LIF (link counter 5 at 0),
+       its stuff counter must equal the stuff cells sent and its ICP CRC-10
+       error counter must read 1. The first ICP cell of the second event has
+       a bit of its IFSN flipped, which breaks its CRC-10. Until the next ICP
+       cell and a little beyond, no cell may be lost or come out of order,
+       link 0 must stay active without LIF, its stuff counter must read 2 and
+       its ICP CRC-10 error counter 2. The user cells must keep the reference
+       transmit order throughout. Then link 1, brought more than a cell
+       behind link 0, stops at the start of a cell that follows a user cell
+       and is removed 1,000 cycles later, before the watchdog fires. Group
+       counter 7 must not move within 6,000 cycles, the group must pass 20
+       cells on link 0, and every cell lost must be one that link 1 carried.
+       No other run puts two links in group 1 apart from the workload.
      - 2.9 s
    * - ``+test=rejoin``
      - Group 0 on links 0 and 1, link 1 141 cells late, MAX_DELAY at 142.
@@ -236,7 +269,10 @@ The CPU times are those of one sign-off bench run in Verilator on the RTL
 merged in 6d3526c, 53 s for all twelve runs, above the 40 s that sign-off aims
 at, on a shared machine whose load changes them by up to half. Since 2668381
 ``bist_stopped`` simulates 127,182 cycles, 12% more, for the removal of
-link 6.
+link 6. The checks of release 1.1 add about 130,000 cycles, 3.5% of the
+bench. ``stuff`` simulates about 340,000 cycles instead of 232,321, for its
+second stuff event and the removal of link 1, and ``lods`` 380,057 instead of
+354,921, for the hold at MAX_DELAY.
 
 The RTL of revision 4090a2a, before the fixes that these runs check, failed
 four of them and the check of ``tests/bist_escape/``. ``queue`` failed at
diff --git a/tb/ima_bench_pkg.sv b/tb/ima_bench_pkg.sv
index 1a4e42c..021173e 100644
--- a/tb/ima_bench_pkg.sv
+++ b/tb/ima_bench_pkg.sv
@@ -273,6 +273,11 @@ package ima_bench_pkg;
     bit carried [longint];
     logic [7:0] last_icp [48];
     int ima_id;
+    longint next_position;
+    longint frame_base;
+    int user_at [longint];
+    longint logged_from;
+    longint logged_to;
 
     function new(int number);
       link = number;
@@ -294,6 +299,30 @@ package ima_bench_pkg;
       last_lsi = 7;
       last_kind = KIND_OTHER;
       ima_id = -1;
+      frame_base = 0;
+      next_position = -1;
+      clear_positions();
+    endfunction
+
+    // user cells by position, from the next cell that takes a position
+    function void clear_positions();
+      user_at.delete();
+      logged_from = -1;
+      logged_to = -1;
+    endfunction
+
+    function void log_position(int kind, logic [7:0] payload [48]);
+      if (!icp_seen || next_position < 0 || kind == KIND_STUFF || kind == KIND_IDLE) begin
+        return;
+      end
+      if (kind == KIND_USER) begin
+        user_at[next_position] = int'({payload[1], payload[2], payload[3], payload[4]});
+      end
+      if (logged_from < 0) begin
+        logged_from = next_position;
+      end
+      logged_to = next_position;
+      next_position++;
     endfunction
 
     // a cell cut short by a reset of the chip is excused
@@ -405,6 +434,11 @@ package ima_bench_pkg;
           format_error($sformatf("unexpected header %08x", header));
         end
       end
+      if (kind == KIND_IDLE) begin
+        next_position = -1;
+      end else if (kind != KIND_ICP) begin
+        log_position(kind, payload);
+      end
       count[kind]++;
       last_kind = kind;
       if (lenient > 0) begin
@@ -419,6 +453,12 @@ package ima_bench_pkg;
              && int'(current[7]) == last_ifsn && int'(current[8]) == last_offset;
     endfunction
 
+    // the cell in progress is an icp cell with lsi 0 that does not follow an icp cell, the first of a stuff event
+    function bit stuff_event_starts();
+      return index == 9 && {current[0], current[1], current[2], current[3]} == 32'h0000000B && current[6][7]
+             && current[9][2:0] == 3'd0 && !(icp_seen && last_kind == KIND_ICP && cells_since_icp == 0);
+    endfunction
+
     // counts start again after a reset of the chip, errors are kept
     function void restart();
       for (int k = 0; k < 6; k++) begin
@@ -467,7 +507,16 @@ package ima_bench_pkg;
           format_error($sformatf("icp %0d cells after the last one", cells_since_icp));
         end
       end
+      if (kind == KIND_ICP) begin
+        if (icp_seen && ifsn < last_ifsn) begin
+          frame_base += 256;
+        end
+        next_position = (frame_base + longint'(ifsn)) * FRAME_LEN + longint'(offset);
+      end
       icp_seen = 1;
+      if (kind == KIND_ICP) begin
+        log_position(kind, payload);
+      end
       last_ifsn = ifsn;
       last_lsi = lsi;
       last_offset = offset;
@@ -476,4 +525,49 @@ package ima_bench_pkg;
     endfunction
   endclass
 
+  // transmit order of a group: position by position, and at each position over its links in LID order, the user
+  // cells follow the order in which the group's cells were sent. lines are given in LID order, and only positions
+  // that every line has logged are compared.
+  function automatic int stripe_errors(line_monitor lines [$], output string first_error);
+    longint first;
+    longint last;
+    int expected;
+    int errors;
+    int number;
+    first = -1;
+    last = -1;
+    errors = 0;
+    expected = -1;
+    first_error = "";
+    foreach (lines[k]) begin
+      if (lines[k].logged_from < 0) begin
+        first_error = $sformatf("link %0d logged no position", lines[k].link);
+        return 1;
+      end
+      if (first < 0 || lines[k].logged_from > first) begin
+        first = lines[k].logged_from;
+      end
+      if (last < 0 || lines[k].logged_to < last) begin
+        last = lines[k].logged_to;
+      end
+    end
+    for (longint position = first; position <= last; position++) begin
+      foreach (lines[k]) begin
+        if (!lines[k].user_at.exists(position)) begin
+          continue;
+        end
+        number = lines[k].user_at[position];
+        if (expected >= 0 && number != expected) begin
+          errors++;
+          if (first_error == "") begin
+            first_error = $sformatf("frame %0d position %0d link %0d carried cell %0d, %0d expected", position / FRAME_LEN,
+                                    position % FRAME_LEN, lines[k].link, number, expected);
+          end
+        end
+        expected = number + 1;
+      end
+    end
+    return errors;
+  endfunction
+
 endpackage
diff --git a/tb/ima_chip_tb.sv b/tb/ima_chip_tb.sv
index b830bce..c10198b 100644
--- a/tb/ima_chip_tb.sv
+++ b/tb/ima_chip_tb.sv
@@ -377,7 +377,7 @@ module ima_chip_tb;
       "delay": return 7_000_000;
       "resets": return 3_000_000;
       "queue": return 3_000_000;
-      "stuff": return 3_000_000;
+      "stuff": return 5_000_000;
       "lods": return 4_000_000;
       "rejoin": return 7_000_000;
       default: return 1_000_000;
@@ -631,7 +631,12 @@ module ima_chip_tb;
           $sformatf("link %0d icp counter %0d, %0d icp cells sent", link, value, framer.monitor[link].count[KIND_ICP]));
   endtask
 
-  // differential delay against the slowest link of each group
+  // differential delay against the slowest link of each group. a held transmit request delays a link's positions by a
+  // byte and a stuff cell by a cell.
+  function automatic int line_delay(int link);
+    return framer.delay_bytes[link] + framer.held_requests[link] + CELL_BYTES * framer.monitor[link].count[KIND_STUFF];
+  endfunction
+
   task automatic check_delay_fields();
     logic [31:0] value;
     int slowest;
@@ -642,11 +647,11 @@ module ima_chip_tb;
       end
       slowest = 0;
       for (int k = 0; k < 8; k++) begin
-        if (link_group[k] == link_group[l] && framer.delay_bytes[k] > slowest) begin
-          slowest = framer.delay_bytes[k];
+        if (link_group[k] == link_group[l] && line_delay(k) > slowest) begin
+          slowest = line_delay(k);
         end
       end
-      expected = (slowest - framer.delay_bytes[l]) / CELL_BYTES;
+      expected = (slowest - line_delay(l)) / CELL_BYTES;
       read_register(REG_LINK_STATUS + 16'(l), value);
       $display("link %0d differential delay %0d cells, %0d expected", l, value[31:24], expected);
       check(int'(value[31:24]) >= expected - 1 && int'(value[31:24]) <= expected + 2,
@@ -779,6 +784,9 @@ module ima_chip_tb;
     int fillers [8];
     int start_cells;
     int figure;
+    int errors;
+    string text;
+    line_monitor lines [$];
     power_up();
     link_group[0] = 0;
     for (int l = 1; l < 8; l++) begin
@@ -794,6 +802,10 @@ module ima_chip_tb;
     atm.tx_gap = 0;
     configure(8, min_links, 4096, 120);
     offer_all(1);
+
+    // link 4 falls about two cells behind the other links of group 1 on transmit
+    cycles(3_000);
+    framer.tx_hold[4] = 2 * CELL_BYTES + CELL_BYTES / 2;
     wait_operational(0, 700_000);
     wait_operational(1, 300_000);
     wait_traffic(0, 20, 3 * frame_cycles(8));
@@ -803,6 +815,10 @@ module ima_chip_tb;
     // measured window
     // the utopia port carries fewer cells than the framer bus, so the last link of a group takes the fillers
     start_cells = atm.rx_cells_total;
+    for (int l = 1; l < 8; l++) begin
+      framer.monitor[l].clear_positions();
+      lines.push_back(framer.monitor[l]);
+    end
     $display("FIGURE workload_start_ns %0d", int'($time));
     user_share_window(100_000, users, fillers);
     $display("FIGURE workload_end_ns %0d", int'($time));
@@ -815,6 +831,9 @@ module ima_chip_tb;
             $sformatf("link %0d carried %0d user cells and %0d fillers while cells were offered", l, users[l], fillers[l]));
     end
 
+    errors = stripe_errors(lines, text);
+    check(errors == 0, $sformatf("transmit order of group 1 with link 4 lagging: %0d cells out of place, first %s", errors, text));
+
     check_delay_fields();
     drain(30_000);
     for (int g = 0; g < 2; g++) begin
@@ -994,6 +1013,10 @@ module ima_chip_tb;
     framer.rotation = '{7};
     cycles(10);
     set_link(6, -1);
+
+    // a link that is not enabled is held in HUNT, although its line brings no further byte
+    read_register(REG_LINK_STATUS + 16'd6, value);
+    check(value[9:8] == 2'b00, $sformatf("link 6 keeps delineation or IMA frame synchronization after it left (status %08x)", value));
   endtask
 
   // boundary scan, driven by the entries of the BSDL file
@@ -1350,6 +1373,9 @@ module ima_chip_tb;
     logic [31:0] value;
     int received_before;
     int stuffs;
+    int errors;
+    string text;
+    line_monitor lines [$];
     power_up();
     link_group[0] = 0;
     framer.rotation = '{0, 1};
@@ -1373,9 +1399,15 @@ module ima_chip_tb;
     check(value[2:0] == 3'(STATE_ACTIVE) && value[5:3] == 3'(STATE_ACTIVE), $sformatf("link 0 after a bad icp cell shows status %08x", value));
     check(board.lost[0] == 0, "cells lost after an icp cell with a crc error");
 
-    // link 1 falls two cells behind on transmit, so link 0 must stuff
+    // link 1 falls two cells behind on transmit, so link 0 must stuff, and the user cells keep the reference order
+    for (int l = 0; l < 2; l++) begin
+      framer.monitor[l].clear_positions();
+      lines.push_back(framer.monitor[l]);
+    end
     framer.tx_hold[1] = 2 * CELL_BYTES;
     cycles(frame_cycles(2));
+    errors = stripe_errors(lines, text);
+    check(errors == 0, $sformatf("transmit order of group 0 with link 1 lagging: %0d cells out of place, first %s", errors, text));
 
     // framer alarm in mid-cell
     framer.stop_index[1] = 30;
@@ -1491,41 +1523,54 @@ module ima_chip_tb;
     check(board.lost[0] == lost_before, $sformatf("group 0 lost %0d cells after link 1 rejoined", board.lost[0] - lost_before));
   endtask
 
-  // a stuff cell with a bad crc-10 is still the stuff cell, so the link keeps its positions
+  // a stuff cell with a bad crc-10 is still the stuff cell, so the link keeps its positions. a stuff event whose first
+  // icp cell has a bad crc-10 in its ifsn keeps them as well. the run uses group 1, so that its cursor also gets the
+  // removal of a paused link.
+  localparam int STUFF_GROUP = 1;
+
   task automatic run_stuff();
     int min_links [MAX_GROUPS] = '{default: 1};
     logic [31:0] value;
     int start;
     int received_before;
+    int errors;
+    string text;
+    line_monitor lines [$];
     power_up();
-    link_group[0] = 0;
-    link_group[1] = 0;
+    link_group[0] = STUFF_GROUP;
+    link_group[1] = STUFF_GROUP;
     framer.rotation = '{0, 1};
     framer.delay_bytes[0] = 20;
     framer.delay_bytes[1] = 50;
     configure(0, min_links, 4096, 120);
 
-    // link 1 falls one cell behind on transmit during start-up, so link 0 stuffs once traffic flows
+    // link 1 falls two cells behind on transmit during start-up, so link 0 stuffs twice once traffic flows
     cycles(3_000);
-    framer.tx_hold[1] = CELL_BYTES;
+    framer.tx_hold[1] = 2 * CELL_BYTES;
     framer.corrupt_stuff[0] = 1;
-    wait_operational(0, 250_000);
+    wait_operational(STUFF_GROUP, 250_000);
     offer_all(1);
-    wait_traffic(0, 20, 3 * frame_cycles(2));
+    wait_traffic(STUFF_GROUP, 20, 3 * frame_cycles(2));
+    for (int l = 0; l < 2; l++) begin
+      framer.monitor[l].clear_positions();
+      lines.push_back(framer.monitor[l]);
+    end
     start = clk_count;
     while (framer.stuff_corrupted[0] == 0 && clk_count - start < 6 * frame_cycles(2)) begin
       cycles(1_000);
     end
     $display("%0t stuff cell of link 0 delivered with a bad crc-10 (%0d stuff cells sent), %0d cells received so far", $time,
-             framer.monitor[0].count[KIND_STUFF], board.received[0]);
+             framer.monitor[0].count[KIND_STUFF], board.received[STUFF_GROUP]);
     check(framer.stuff_corrupted[0] == 1, "no stuff cell on link 0 to corrupt");
+    framer.corrupt_event_icp[0] = 1;
 
     // a link that took the stuff cell for a position would disagree with the next two icp cells and lose its frame
-    received_before = board.received[0];
+    received_before = board.received[STUFF_GROUP];
     cycles(3 * frame_cycles(2));
-    check(board.received[0] >= received_before + 100, $sformatf("group 0 passed only %0d cells after the stuff cell",
-          board.received[0] - received_before));
-    check(board.lost[0] == 0, $sformatf("group 0 lost %0d cells after a stuff cell with a bad crc-10", board.lost[0]));
+    check(board.received[STUFF_GROUP] >= received_before + 100, $sformatf("group %0d passed only %0d cells after the stuff cell",
+          STUFF_GROUP, board.received[STUFF_GROUP] - received_before));
+    check(board.lost[STUFF_GROUP] == 0, $sformatf("group %0d lost %0d cells after a stuff cell with a bad crc-10", STUFF_GROUP,
+          board.lost[STUFF_GROUP]));
     read_register(REG_LINK_STATUS, value);
     check(value[2:0] == 3'(STATE_ACTIVE) && value[5:3] == 3'(STATE_ACTIVE) && value[7:6] == 2'd0 && value[9],
           $sformatf("link 0 after a stuff cell with a bad crc-10 shows status %08x", value));
@@ -1536,15 +1581,131 @@ module ima_chip_tb;
           $sformatf("link 0 stuff counter %0d, %0d stuff cells sent", value, framer.monitor[0].count[KIND_STUFF]));
     read_counter(LINK_ICP_CRC_ERR, value);
     check(value == 1, $sformatf("link 0 icp crc error counter %0d, one stuff cell corrupted", value));
-    drain(30_000);
-    check_group_counters(0);
+
+    // the second stuff event of link 0 starts with an icp cell whose ifsn is corrupted. its stuff cell then repeats an
+    // ifsn that the link never accepted, and a link that took it for a position would merge one position late.
+    start = clk_count;
+    while (framer.event_icp_corrupted[0] == 0 && clk_count - start < 5 * frame_cycles(2)) begin
+      cycles(1_000);
+    end
+    $display("%0t first icp cell of a stuff event on link 0 delivered with a bad ifsn (%0d stuff cells sent), %0d cells received so far",
+             $time, framer.monitor[0].count[KIND_STUFF], board.received[STUFF_GROUP]);
+    check(framer.event_icp_corrupted[0] == 1, "no stuff event on link 0 whose first icp cell could be corrupted");
+    // the next icp cell of a shifted link disagrees and takes it out with LIF
+    received_before = board.received[STUFF_GROUP];
+    cycles(frame_cycles(2) + 5_000);
+    check(board.received[STUFF_GROUP] >= received_before + 100, $sformatf("group %0d passed only %0d cells after the stuff event with a bad ifsn",
+          STUFF_GROUP, board.received[STUFF_GROUP] - received_before));
+    check(board.lost[STUFF_GROUP] == 0, $sformatf("group %0d lost %0d cells after a stuff event with a bad ifsn", STUFF_GROUP,
+          board.lost[STUFF_GROUP]));
+    read_register(REG_LINK_STATUS, value);
+    check(value[2:0] == 3'(STATE_ACTIVE) && value[5:3] == 3'(STATE_ACTIVE) && value[7:6] == 2'd0 && value[9],
+          $sformatf("link 0 after a stuff event with a bad ifsn shows status %08x", value));
+    read_counter(LINK_LIF, value);
+    check(value == 0, $sformatf("link 0 lost its ima frame %0d times after a stuff event with a bad ifsn", value));
+    read_counter(LINK_STUFF_RX, value);
+    check(int'(value) == framer.monitor[0].count[KIND_STUFF] && value == 2,
+          $sformatf("link 0 stuff counter %0d, %0d stuff cells sent", value, framer.monitor[0].count[KIND_STUFF]));
+    read_counter(LINK_ICP_CRC_ERR, value);
+    check(value == 2, $sformatf("link 0 icp crc error counter %0d, a stuff cell and an icp cell corrupted", value));
+
+    // the user cells went out in the reference order while link 1 lagged
+    errors = stripe_errors(lines, text);
+    check(errors == 0, $sformatf("transmit order of group %0d with link 1 lagging: %0d cells out of place, first %s", STUFF_GROUP,
+          errors, text));
+
+    remove_paused_link();
+    check_group_counters(STUFF_GROUP);
     read_counter(16 + LINK_STUFF_RX, value);
     check(value == 0, $sformatf("link 1 stuff counter %0d", value));
   endtask
 
+  // link 1 stops at the start of a cell after a user cell, which the cursor forwards to its last word, while link 0 runs
+  // more than a cell ahead with words of its next cell written. link 1 then leaves before the watchdog fires. the
+  // cursor awaits link 1 at the next position, and with the link gone it must move on to link 0 without a skip.
+  task automatic remove_paused_link();
+    logic [31:0] skips_before;
+    logic [31:0] value;
+    int lead;
+    int not_paused;
+    lead = line_delay(1) - line_delay(0);
+    if (lead < CELL_BYTES + 20) begin
+      framer.delay_bytes[1] += CELL_BYTES + 20 - lead;
+    end
+    cycles(3_000);
+    read_counter(128 + 16 * STUFF_GROUP + GROUP_RX_SKIP, skips_before);
+    board.loss_allowed[STUFF_GROUP] = 1_000_000;
+    framer.stop_index[1] = 0;
+    framer.stop_after_user[1] = 1;
+    framer.pause_request[1] = 1;
+    while (!framer.pause[1]) begin
+      cycles(10);
+    end
+    cycles(1_000);
+    set_link(1, -1);
+    $display("%0t link 1 paused at a cell start and removed, %0d bytes behind link 0", $time, line_delay(1) - line_delay(0));
+
+    // a cursor held until the watchdog fires counts a skip
+    cycles(6_000);
+    read_counter(128 + 16 * STUFF_GROUP + GROUP_RX_SKIP, value);
+    check(value == skips_before, $sformatf("group %0d skipped %0d positions when its paused link 1 left", STUFF_GROUP,
+          value - skips_before));
+    wait_traffic(STUFF_GROUP, 20, frame_cycles(2));
+    drain(30_000);
+
+    // every cell lost was one that link 1 carried
+    not_paused = 0;
+    foreach (board.lost_numbers[STUFF_GROUP][k]) begin
+      if (!framer.monitor[1].carried.exists({8'(STUFF_GROUP), 32'(board.lost_numbers[STUFF_GROUP][k])})) begin
+        not_paused++;
+        if (not_paused <= 3) begin
+          $display("cell %0d lost, not carried by link 1", board.lost_numbers[STUFF_GROUP][k]);
+        end
+      end
+    end
+    $display("group %0d lost %0d cells at the removal, %0d of them not carried by link 1", STUFF_GROUP, board.lost[STUFF_GROUP],
+             not_paused);
+    check(not_paused == 0, $sformatf("%0d cells lost that link 0 carried", not_paused));
+  endtask
+
   // one link falls behind the others by more than MAX_DELAY and must leave the group alone
   localparam int LODS_MAX_DELAY = 4;
 
+  // link 2 stays exactly LODS_MAX_DELAY cells behind link 0 for about 140 rounds of the aligner. any change of a
+  // link state or defect in that time moves the group's SCCI.
+  localparam int HOLD_READS = 24;
+
+  task automatic hold_at_max_delay();
+    logic [31:0] value;
+    logic [31:0] group_before;
+    logic [31:0] group_after;
+    int lost_before;
+    int start;
+    int out_reads;
+    cycles(5_000);
+    start = clk_count;
+    lost_before = board.lost[0];
+    read_register(REG_GROUP_STATUS, group_before);
+    out_reads = 0;
+    for (int k = 0; k < HOLD_READS; k++) begin
+      read_register(REG_LINK_STATUS + 16'd2, value);
+      if (value[11] || value[5:3] != 3'(STATE_ACTIVE)) begin
+        out_reads++;
+        if (out_reads <= 3) begin
+          $display("%0t link 2 at MAX_DELAY shows status %08x", $time, value);
+        end
+      end
+      cycles(300);
+    end
+    read_register(REG_GROUP_STATUS, group_after);
+    $display("%0t link 2 at MAX_DELAY for %0d cycles: %0d of %0d reads out of the set, scci %0d to %0d, %0d cells lost", $time,
+             clk_count - start, out_reads, HOLD_READS, group_before[15:8], group_after[15:8], board.lost[0] - lost_before);
+    check(out_reads == 0 && group_after[15:8] == group_before[15:8],
+          $sformatf("link 2 at MAX_DELAY changed state: %0d of %0d reads out of the set, scci %0d to %0d in %0d cycles", out_reads,
+                    HOLD_READS, group_before[15:8], group_after[15:8], clk_count - start));
+    check(board.lost[0] == lost_before, $sformatf("group 0 lost %0d cells with link 2 at MAX_DELAY", board.lost[0] - lost_before));
+  endtask
+
   task automatic run_lods();
     int min_links [MAX_GROUPS] = '{default: 1};
     logic [31:0] value;
@@ -1557,9 +1718,10 @@ module ima_chip_tb;
       link_group[l] = 0;
     end
     framer.rotation = '{0, 1, 2};
+    // link 2 starts exactly LODS_MAX_DELAY cells behind link 0
     framer.delay_bytes[0] = 10;
     framer.delay_bytes[1] = 40;
-    framer.delay_bytes[2] = 25;
+    framer.delay_bytes[2] = 10 + LODS_MAX_DELAY * CELL_BYTES;
     configure(0, min_links, 4096, LODS_MAX_DELAY);
     wait_operational(0, 250_000);
     offer_all(1);
@@ -1568,11 +1730,12 @@ module ima_chip_tb;
     end
     wait_traffic(0, 30, 3 * frame_cycles(3));
     check(board.lost[0] == 0, $sformatf("group 0 lost %0d cells before the lag", board.lost[0]));
+    hold_at_max_delay();
 
     // link 2 slows to half its rate until it is LODS_MAX_DELAY + 3 cells late
     board.loss_allowed[0] = 1_000_000;
     lost_before = board.lost[0];
-    framer.lag_bytes[2] = (LODS_MAX_DELAY + 3) * CELL_BYTES;
+    framer.lag_bytes[2] = 25 + (LODS_MAX_DELAY + 3) * CELL_BYTES - framer.delay_bytes[2];
     framer.lag_period[2] = 2;
     while (framer.lag_bytes[2] > 0) begin
       cycles(500);
@@ -1843,6 +2006,8 @@ module ima_chip_tb;
   endtask
 
   // transmit queue filled by a held link
+  localparam int SHORT_BURST = 40;
+
   task automatic run_queue();
     int min_links [MAX_GROUPS] = '{default: 1};
     int held;
@@ -1888,7 +2053,14 @@ module ima_chip_tb;
     // on the transmit side, by the next start of cell or by the selection of the other phy device
     atm.short_period = 5;
     write_register(REG_WATCHDOG, 32'd64);
-    cycles(10_000);
+    cycles(5_000);
+
+    // then 40 short cells in 40 utp_clk cycles to each group, far more than 15 between two visits of the counter engine
+    for (int g = 0; g < 2; g++) begin
+      atm.short_burst[g] = SHORT_BURST;
+    end
+    cycles(5_000);
+    check(atm.short_burst[0] == 0 && atm.short_burst[1] == 0, "short cell bursts not sent");
     write_register(REG_WATCHDOG, 32'd20_000);
     atm.short_period = 0;
     drain(30_000);
@@ -1898,7 +2070,7 @@ module ima_chip_tb;
       check(value == 0, $sformatf("group %0d skipped %0d positions", g, value));
       read_counter(128 + g * 16 + GROUP_TX_SHORT, value);
       $display("group %0d: %0d short cells sent, short cell counter %0d", g, atm.short_sent[g], value);
-      check(atm.short_sent[g] >= 5 && value == 32'(atm.short_sent[g]),
+      check(atm.short_sent[g] >= SHORT_BURST + 5 && value == 32'(atm.short_sent[g]),
             $sformatf("group %0d short cell counter %0d, %0d short cells sent", g, value, atm.short_sent[g]));
     end
   endtask
diff --git a/tb/ima_tb_atm.sv b/tb/ima_tb_atm.sv
index a23c8ae..719c1c7 100644
--- a/tb/ima_tb_atm.sv
+++ b/tb/ima_tb_atm.sv
@@ -36,6 +36,7 @@ module ima_tb_atm
   int pause_rate;
   int tx_gap;
   int short_period;
+  int short_burst [8];
   bit offer [8];
   bit take [8];
   bit quiet;
@@ -74,6 +75,7 @@ module ima_tb_atm
   int tx_turn;
   int tx_idle_until;
   int tx_cut;
+  bit tx_burst;
   bit tx_force_foreign;
   int tx_cells;
   int foreign_turn;
@@ -127,6 +129,7 @@ module ima_tb_atm
       cells_sent[g] = 0;
       cells_taken[g] = 0;
       short_sent[g] = 0;
+      short_burst[g] = 0;
     end
     tx_poll_index = 0;
     rx_poll_index = 0;
@@ -142,6 +145,7 @@ module ima_tb_atm
     tx_turn = 0;
     tx_idle_until = 0;
     tx_cut = 0;
+    tx_burst = 0;
     tx_force_foreign = 0;
     tx_cells = 0;
     rx_turn = 0;
@@ -287,11 +291,19 @@ module ima_tb_atm
     return -1;
   endfunction
 
-  // every short_period-th cell to a group of the chip is cut after 1 to 52 bytes and is not a cell of the board
+  // every short_period-th cell to a group of the chip is cut after 1 to 52 bytes and is not a cell of the board.
+  // a burst sends short_burst cells of one byte each, back to back, each cut by the start of the next.
   function automatic void start_chip_cell(int group);
     tx_cells++;
     tx_cut = 0;
-    if (short_period > 0 && tx_cells % short_period == 0) begin
+    tx_burst = 0;
+    if (short_burst[group] > 0) begin
+      tx_cell = user_cell(group, 32'h4000_0000 + short_sent[group]);
+      tx_cut = 1;
+      tx_burst = 1;
+      short_burst[group]--;
+      short_sent[group]++;
+    end else if (short_period > 0 && tx_cells % short_period == 0) begin
       tx_cell = user_cell(group, 32'h4000_0000 + short_sent[group]);
       tx_cut = $urandom_range(1, CELL_BYTES - 1);
       short_sent[group]++;
@@ -393,7 +405,7 @@ module ima_tb_atm
       tx_value = cell_byte(tx_cell, 0);
       tx_byte = 1;
       tx_state = 2;
-    end else if (tx_state == 2 && tx_cut > 0 && tx_byte == tx_cut && foreign_share > 0 && tx_cells % 2 == 0) begin
+    end else if (tx_state == 2 && tx_cut > 0 && tx_byte == tx_cut && foreign_share > 0 && tx_cells % 2 == 0 && !tx_burst) begin
       // a short cell ended by the selection of the other phy device
       tx_cut = 0;
       tx_state = 0;
diff --git a/tb/ima_tb_framer.sv b/tb/ima_tb_framer.sv
index aa273b5..82f5e41 100644
--- a/tb/ima_tb_framer.sv
+++ b/tb/ima_tb_framer.sv
@@ -18,6 +18,8 @@ module ima_tb_framer
     logic [7:0] index;
     logic icp;
     logic stuff;
+    logic event_ifsn;
+    logic user;
   } entry_t;
 
   localparam int TX_LATENCY = 3;
@@ -34,12 +36,15 @@ module ima_tb_framer
   bit pause [8];
   bit pause_request [8];
   int stop_index [8];
+  bit stop_after_user [8];
   int corrupt_icp [8];
   int corrupted [8];
   int corrupt_hec [8];
   int hec_corrupted [8];
   int corrupt_stuff [8];
   int stuff_corrupted [8];
+  int corrupt_event_icp [8];
+  int event_icp_corrupted [8];
   int alarm_icps [8];
   int alarm_place [8];
   int lag_bytes [8];
@@ -52,9 +57,11 @@ module ima_tb_framer
   int slot;
   int cycle;
   int request_count [8];
+  int held_requests [8];
   int delivered_cells [8];
   int request_link [8];
   bit request_valid [8];
+  bit delivered_user [8];
   logic [7:0] tx_sample;
 
   initial begin
@@ -68,18 +75,23 @@ module ima_tb_framer
       pause[l] = 0;
       pause_request[l] = 0;
       stop_index[l] = 26;
+      stop_after_user[l] = 0;
+      delivered_user[l] = 0;
       corrupt_icp[l] = 0;
       corrupted[l] = 0;
       corrupt_hec[l] = 0;
       hec_corrupted[l] = 0;
       corrupt_stuff[l] = 0;
       stuff_corrupted[l] = 0;
+      corrupt_event_icp[l] = 0;
+      event_icp_corrupted[l] = 0;
       alarm_icps[l] = 0;
       alarm_place[l] = 0;
       lag_bytes[l] = 0;
       lag_period[l] = 1;
       lag_count[l] = 0;
       request_count[l] = 0;
+      held_requests[l] = 0;
       delivered_cells[l] = 0;
       request_valid[l] = 0;
     end
@@ -123,6 +135,18 @@ module ima_tb_framer
     item.icp = position >= 7 && {monitor[link].current[0], monitor[link].current[1], monitor[link].current[2],
                                  monitor[link].current[3]} == 32'h0000000B && monitor[link].current[6][7];
     item.stuff = position == STUFF_BYTE && monitor[link].stuff_in_progress();
+    item.event_ifsn = 0;
+    item.user = position >= 4 && monitor[link].current[0][7:4] == 4'h0 && monitor[link].current[0][3:0] != 4'h0;
+
+    // the lsi in byte 9 shows the first icp cell of a stuff event, whose ifsn in byte 7 still waits in the line
+    if (corrupt_event_icp[link] > 0 && position == 9 && monitor[link].stuff_event_starts() && line[link].size() >= 2
+        && int'(line[link][line[link].size() - 2].index) == 7) begin
+      entry_t marked;
+      marked = line[link][line[link].size() - 2];
+      marked.event_ifsn = 1;
+      line[link][line[link].size() - 2] = marked;
+      corrupt_event_icp[link]--;
+    end
     line[link].push_back(item);
   endfunction
 
@@ -171,6 +195,7 @@ module ima_tb_framer
       request = 1;
       if (tx_hold[link] > 0) begin
         tx_hold[link]--;
+        held_requests[link]++;
         request = 0;
       end
       if (skip_period[link] > 0) begin
@@ -180,9 +205,9 @@ module ima_tb_framer
         end
       end
 
-      // faults start at a chosen byte of a cell
+      // faults start at a chosen byte of a cell, or at the start of a cell that follows a user cell
       if ((alarm_request[rx_link] || pause_request[rx_link]) && line[rx_link].size() > 0) begin
-        if (int'(line[rx_link][0].index) == stop_index[rx_link]) begin
+        if (int'(line[rx_link][0].index) == stop_index[rx_link] && (!stop_after_user[rx_link] || delivered_user[rx_link])) begin
           if (alarm_request[rx_link]) begin
             alarm[rx_link] = 1;
             alarm_request[rx_link] = 0;
@@ -208,6 +233,7 @@ module ima_tb_framer
       if (ready_to_send(rx_link)) begin
         item = line[rx_link].pop_front();
         data = item.value;
+        delivered_user[rx_link] = item.user;
 
         // a bit flipped in the link's own state byte of an icp cell breaks its crc-10
         if (corrupt_icp[rx_link] > 0 && item.icp && int'(item.index) == 17 + rx_link) begin
@@ -224,6 +250,13 @@ module ima_tb_framer
           stuff_corrupted[rx_link]++;
         end
 
+        // a bit flipped in the ifsn of the first icp cell of a stuff event breaks its crc-10. the descrambler
+        // repeats the flip in byte 13.
+        if (item.event_ifsn) begin
+          data = data ^ 8'h01;
+          event_icp_corrupted[rx_link]++;
+        end
+
         // a bit flipped in the hec of consecutive cells, seven of them lose delineation
         if (corrupt_hec[rx_link] > 0 && int'(item.index) == 4) begin
           data = data ^ 8'h01;
