Faults found by the chip bench
==============================

The first runs of the chip bench (commit 6d348e7, RTL of bca4101 and
f43caeb) passed bscan, links, resets and registers and failed three runs.

.. list-table::
   :header-rows: 1

   * - run
     - symptom
   * - workload
     - 264 corrupted cells on group 1, 323 lost; 876 cells per 100,000 cycles
   * - delay
     - group 0 took no cells while group 1's receive port was stopped, then lost 139
   * - bist
     - one cell after the memory test lost to a full receive share

Causes and fixes (commit 4090a2a):

1. The merge cursor skipped a link outside the announced active set at once.
   Frame 5 announced only link 0, so the cursor jumped from position 628 to
   768 while link 1 was still near 650, filled the share and then waited for
   link 1. Such a link is now passed only once it has reached the position.
2. ICP cells of a link about one frame late set the far-end view back, and
   group 0 dropped from operational to insufficient links. The far-end view
   is now taken from the lowest member link free of defects.
3. Link 7's word buffer in the transmit engine kept a word fetched during
   reset behind a clock gate that had not opened, so each of its user cells
   went out one word late. A buffered word that is not word 1 of the cell is
   now dropped at each cell start.
4. The UTOPIA receive side fetched a group's next header only after the
   last read of the current cell, so clav for back-to-back cells of one group
   came late. The next header is now fetched during the transfer, and one
   group's cells follow each other every 54 utp_clk cycles.
5. With both groups draining, the eight links carried 942 cells per 100,000
   cycles against about 919 on the UTOPIA bus, and the fixed nine-slot share
   of group 1 overflowed. The eighteen slots are now shared, with a reserve of
   four per group.

The delay run also drained for 30,000 cycles while every group 0 cell waits
for the late link, about 44,000 cycles behind; the bench now drains 80,000
cycles before its loss check (commit 8dc0a9c). After the fixes all seven runs
pass on seeds 1 and 2, and the receive latency check still measures 10 cycles.

Not run after the fixes: synthesis-level timing of the new slot choice in the
receive cell buffer, and the unit benches of the merge, transmit and control
areas.
