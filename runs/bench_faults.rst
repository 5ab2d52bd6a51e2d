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

Mutants that survived the sign-off of bf844eb
---------------------------------------------

The mutant check of the sign-off of bf844eb caught 26 of 30 mutants over all
modules and 17 of 20 in control logic, and seven survived. Each was run again
on the netlist of that check with the bench of commit 2668381, built and
started as the check's own command files give, with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - mutant
     - change
     - outcome
   * - 1
     - ``member[6]`` stuck at 1 in ``clean`` of ``ima_link_ctrl``
     - caught by ``test=bist_stopped``
   * - 18
     - ``read_waiting`` of ``ima_counters`` cleared in LATCH instead of IDLE
     - caught by ``test=stuff`` and ``test=queue``, not by ``lods``,
       ``bist`` or ``bist_stopped``
   * - 5
     - ``turn[1]`` of the word fetch in ``ima_tx_link`` stuck at 0
     - not caught, changes only the order of fetches that all meet their time
   * - 96
     - ``turn`` of the word fetch held on an issue and stepped when idle
     - not caught, as mutant 5
   * - 91
     - ``issue_word_one`` stuck at 0
     - not caught, the fetch at cell start stands in for the lost prefetch
   * - 7
     - ``discard_want`` of group 1's merge cursor without ``!outstanding``
     - not caught, moves only the cycle in which a partial cell is dropped
   * - 92
     - ``snap_started`` of group 1's merge cursor loaded in every state but
       LOCATE
     - not caught, a listed miss

Mutant 1 makes a link 6 that is not a member count as a clean link of the
group in its LINK_CFG. A link that leaves while its framer stops presenting
it keeps cell delineation and IMA frame synchronization, so under the mutant
it stays the group's reference link. ICP cells of the higher link 7 are then
never used, so the far end never reports link 7 active and a group on link 7
stays in insufficient-links. No run used links 6
and 7 apart from the workload, where link 6 stays a member. ``bist_stopped``
now starts group 0 on links 6 and 7 after the memory tests, removes link 6
and stops its line once it has IMA frame synchronization and before the group
is operational, and needs the group operational on link 7 within 80,000
cycles::

    852677.0 ns link 6 leaves with status 00000311, group status 00000805
    1679336.0 ns CHECK FAILED group 0 not operational within 80000 cycles (group status 00000a05)

Mutant 18 loses a counter read that arrives while the counter engine reads
for an event, and the SPI port then answers not ready. The interface
description allows a not-ready answer only while the counters are not ready,
but the bench read a counter again after any not-ready answer. Every call
already waits for the clear sweep, so a not-ready counter read now fails::

    2261048.0 ns CHECK FAILED counter 6 not ready after the clear sweep: turnaround 00, data 00000000

Mutants 5 and 96 change which link the word fetch of the transmit engine
serves first, and mutant 91 makes the prefetch of word 1 read word 0, which is
then dropped at the cell start and refetched (the path that covers a late
descriptor). Output changes only when a word misses the byte that copies it.
The fetch arbiter serves one link per cycle, while new needs arrive at most
one per cycle (a byte every two cycles, or two fetches for each descriptor,
and descriptors come at most every two cycles). A word then waits about one
cycle, against a margin of two cycles for the refetched word 1 and ten for
the others at the fastest link rate of one byte every two cycles. This is a timing argument from the RTL and was not proved, and no
framer pattern was found that breaks it.

Mutant 7 lets the merge cursor drop an abandoned partial cell before the read
then in flight has answered. That answer is ignored outside WAIT in both
cases, and the next read of the cursor still waits for it, so only the cycle
of the drop moves. The group's next space check comes after both drops, so
no output changes.

Mutant 92 makes PLACE see whether the cell of the link visited before had
started, instead of the awaited one. The cursor then waits in READ instead of
LOCATE, where the word check holds the read back until the cell is written,
so in traffic the cells leave a few cycles earlier and unchanged. It shows
when the awaited link leaves, or loses its positions without an abort, while
its cell at the position has not started and the link visited before had
words in its cell in progress. The cursor then waits in READ until the
watchdog or an abort skips the position, which counts a skip in group counter
7 and stalls the group, where the unmutated cursor moves on without a skip.
A case needs two links of group 1, because the mutant sits in that group's
cursor, a pause of the awaited link at a cell start and a pause of the
leading link in mid-cell, and the removal before the watchdog fires. Only the
workload puts two links in group 1. It was not written, and mutant 92 stays a miss.

All twelve runs pass on 4d05c14 with the new bench (sign-off bench step,
17 of 17 items). Only ``bist_stopped`` simulates longer.

.. list-table::
   :header-rows: 1

   * - bench
     - bist_stopped cycles
     - all runs, CPU
   * - 4d05c14
     - 113,688
     - 59 s
   * - 2668381
     - 127,182
     - 72 s

The other eleven runs simulate exactly as many cycles as before, so the
rise in CPU time between the two sign-off runs, made 15 minutes apart on a
shared machine with a load of about 8, is mostly load. ``bist_stopped``
alone rose from 2.1 s to 2.3 s. The whole mutant check was not run again.

The RTL also differs here from the specification, which says that a link
that is not enabled is held in HUNT. The receive side enters HUNT only on the
link's next byte, so a link that the framer stops presenting keeps
delineation and IMA frame synchronization, and LINK_STATUS bits 8 and 9 then
read 1 after it has left. This comes from the RTL and was not read in a run,
and the bench does not test it.

CI on a clean clone of bd37616, with this bench and the RTL of release 1.0,
caught 28 of 30 mutants over all modules and 17 of 20 in control logic.
Mutants 1 and 18 are caught, and 5, 7, 91, 92 and 96 survive.

Checks of release 1.1
---------------------

The bench of release 1.1 (``eco/80-bench.patch``, commit 615c28b) checks
the weaknesses that the integration notes list for release 1.0 and adds a
case for mutant 92. The checks sit in existing runs, so the bench keeps its
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - check
     - run
     - case
   * - a removed link is held in HUNT
     - ``bist_stopped``
     - LINK_STATUS of link 6 read after its removal, while its line is
       stopped, must show bits 8 and 9 at 0
   * - every short cell is counted
     - ``queue``
     - a burst of 40 one-byte cells to each group in 40 ``utp_clk`` cycles,
       then group counter 8 against the short cells sent
   * - transmit order with a lagging link
     - ``workload``, ``links``, ``stuff``
     - user cells by position and LID against the order sent, with link 4
       of group 1 held 2.5 cells behind six others, and with link 1 held two
       cells behind link 0
   * - a stuff event whose first ICP cell has a bad IFSN
     - ``stuff``
     - bit 0 of the IFSN of the second event's first ICP cell flipped on
       link 0, then no cell lost or out of order, no LIF, two stuff cells
       and two CRC-10 errors counted
   * - a link at exactly MAX_DELAY
     - ``lods``
     - link 2 exactly 4 cells (212 bytes) behind link 0 with MAX_DELAY 4,
       for about 21,000 cycles: never out of the set in 24 reads, the SCCI
       unchanged and no cell lost
   * - mutant 92
     - ``stuff``, which now uses group 1
     - link 1 stops at the start of a cell that follows a user cell, while
       link 0 leads it by 73 bytes, and is removed 1,000 cycles later; group
       counter 7 must not move

All were run on release 1.0's RTL first, with the patched copy of
``make eco-src`` holding this patch alone, in the bench step of the ECO's
sign-off (seed 1). Four runs fail and eight pass. The first failing line of
each check:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - first failing line on release 1.0
   * - ``bist_stopped``
     - ``862857.0 ns CHECK FAILED link 6 keeps delineation or IMA frame
       synchronization after it left (status 00000300)``
   * - ``queue``
     - ``2311482.0 ns CHECK FAILED group 0 short cell counter 23, 47 short
       cells sent`` (group 1: 32 of 48)
   * - ``stuff``
     - ``2789485.0 ns BOARD ERROR group 1: cell 1030 again or out of order,
       1032 expected``, then ``3107765.0 ns CHECK FAILED group 1 lost 76
       cells after a stuff event with a bad ifsn`` and LIF on link 0
       (status 00000189)
   * - ``lods``
     - ``2034526.0 ns CHECK FAILED link 2 at MAX_DELAY changed state: 0 of
       24 reads out of the set, scci 42 to 46 in 21137 cycles``

Each failing run ends with ``BENCH FAIL`` and
``%Error: ima_chip_tb.sv:332: Assertion failed in ima_chip_tb.finish_run:
N errors``, with N at 1 in ``bist_stopped`` and ``lods``, 2 in ``queue`` and
64 in ``stuff``, whose later checks fail from the shifted link.

On release 1.0 the counter engine keeps a pending count of four bits per
event bit, so a burst undercounts. The stuff cell that follows an ICP cell
with a changed IFSN is accepted at the next position, and cells of link 0
come out one position late until its next ICP cell takes it out with LIF.
Link 2 at MAX_DELAY stays out of the set for single rounds, which 24 reads
never catch, and the SCCI shows them: it moved by 4 in 21,137 cycles. In scratch runs of an
earlier form of the check it stayed put with link 2 at 2 or 3 cells, or 10
bytes short of 4 cells, and moved by 31 with link 2 5 bytes beyond 4 cells.

The transmit order passes on release 1.0 in all three runs. With three
links and link 1 held four cells (212 requests) in a scratch run of the
bench, which is not part of it, the scheduler drops a position of link 1,
whose queue of four positions is full, and the order check, the line
monitor and the cell board fail::

    1810060.0 ns BOARD ERROR group 0: cell 61 again or out of order, 63 expected
    frame 4 position 31 link 1 carried cell 62, 61 expected
    2161645.0 ns LINE ERROR link 1: icp 127 cells after the last one

With 3.77 cells (200 requests) no position was dropped. The specification
does not bound the lag on transmit.

Mutant 92 was run on the mutated netlist of the sign-off's mutant check of
release 1.0's RTL, with ``+signoff_mutant=92`` and with no mutant, and with
this bench in a scratch copy whose second stuff event is not corrupted,
because that check fails on release 1.0 in the same run. Without the mutant
the removal passes, with no skip and 4 cells lost, all carried by link 1.
With it the cursor waits in READ until the watchdog fires::

    4312606.0 ns CHECK FAILED group 1 skipped 1 positions when its paused link 1 left

The case needs the pause after a user cell. After a filler or ICP cell the
cursor has moved on to link 1 before the link finished that cell, and
meets link 1's cell in LOCATE, where the mutant loads the right flag.

With the RTL patches ``eco/20``, ``eco/30`` and ``eco/50`` of commit 4e802ee
and this bench in a scratch copy, eleven runs pass and ``lods`` fails as on
release 1.0, because no patch yet covers a link at MAX_DELAY. The same copy
with mutant 92 made by hand in every merge cursor fails ``stuff`` with the
skip line above at 3,250,446 ns. With mutant 1 made by hand in
``ima_link_ctrl``, ``bist_stopped`` passes: once a disabled link reads
HUNT it has a physical defect, so the mutant no longer makes it a clean
link, and mutant 1 is expected to survive the mutant check again or to be
shown to change no output.

.. list-table::
   :header-rows: 1

   * - bench and RTL
     - cycles, all runs
     - ``stuff``
     - ``lods``
     - CPU, all runs
   * - release 1.0
     - 3,725,502
     - 232,321
     - 354,921
     - 67 s
   * - 615c28b, eco/20, 30, 50
     - 3,854,506
     - 340,225
     - 380,057
     - 56 s

The CPU times are user time of the twelve runs, four at a time, on a
machine with a load of 13 to 16, which moves them more than the 3.5% of
cycles that the checks add. The bench step of the ECO's sign-off, on a
patched copy with the three RTL patches and this bench, passes 16 of 17
items, ``lods`` failing, and reports 58 s for the runs, where release 1.0's
bench on release 1.0 reported 66 s about an hour before. With the RTL patches, ``stuff``, ``queue``,
``bist_stopped``, ``links`` and ``workload`` also pass with ``+seed=2`` and
from a random start (``+verilator+rand+reset+2 +verilator+seed+7``), and
``stuff`` with ``+seed=3``. The hand-made mutant 92 fails ``stuff`` in both
of those variants as well. The mutant check of the sign-off and the
gate-level runs were not run with this bench.

Mutant 28 of the draw on the release 1.1 RTL (``runs/rtl_fixes.rst``) holds
``rx_link_en[2]`` of ``ima_rx_link`` at 1, so the status of link 2 is not
masked while the link is disabled. It survived because the HUNT check read
link 6 alone. ``eco/85-removed-link-hunt.patch`` reads LINK_STATUS right after
every removal of a link, in every run, and ``workload`` now ends by removing
all eight links while the framer does not present them. A cycle that
presents a disabled link takes it to HUNT even without a byte, and an empty
rotation presents link 0. Link 7 therefore runs on alone while links 0 to 6
leave, and link 0, held on transmit, is presented while link 7 leaves. In
``links`` and ``stuff`` the framer still presents the removed link (``stuff``
only pauses it), so those reads cannot see a stuck enable.

The mutants were made by hand in a scratch copy of ``make eco-src`` outside
the repository and built and run with the bench step's own commands, seed 1.
The patched copy holds ``eco/10`` to ``eco/85`` of commit 2b8c4e4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - result
   * - patched copy
     - bench step of the ECO's sign-off, 17 of 17 items, every run ends with
       ``BENCH PASS``
   * - ``rx_link_en[2]`` stuck at 1
     - ``workload`` fails with ``7510932.0 ns CHECK FAILED link 2 keeps
       delineation or IMA frame synchronization after it left (status
       00000300)`` and ``BENCH FAIL`` (1 error), ``bist_stopped`` passes
   * - all eight bits of ``rx_link_en`` stuck at 1, copy without ``eco/81``
     - ``workload`` fails the same line for each of links 0 to 7 (8 errors),
       ``bist_stopped`` fails for link 6 at 862,857 ns, ``stuff`` passes

A first form of the check emptied the rotation before the removals. With all
eight bits stuck it caught links 1 to 7 but not link 0, which the empty
rotation presents.

The eight removals add about 8,100 cycles to ``workload`` (756,144 cycles in
all), about 1,008 cycles for each write and read of the SPI port. In the
bench step of the patched copy the twelve runs took 62 s of CPU at four at a
time, ``workload`` 10.6 s, on a machine with a load of 13. The same step on
the copy without ``eco/81``, with the first form of the check, took 51 s at
three at a time.

The mutant check of the ECO's sign-off (``--only mutants -j 4``, 670 s) ran
once on the same patched copy and passes. Mutant 28 is caught by
``workload`` with the line above, at the same time. Of the draw over all
modules 28 of 30 are caught (one proved equal and one set aside), and of the
control draw 18 of 20. The survivors are 5, 8, 91 and 96 of this draw, those
of release 1.0 that this file numbers 5, 7, 91 and 96. Coverage and the gate-level runs were not run with this bench.

Proofs and pin traces of mutants 5, 7, 91 and 96
------------------------------------------------

Each of the four mutants is written as a patch of the sources in
``tests/cases/mutants/``, with the change that the sign-off's
``mutants.csv`` gives for it. Mutant 7 changes only the cursor of group 1,
through a parameter that ``ima_merge`` sets for that group. Two checks were
run on each, on commit c0300c2 with the RTL and bench of release 1.0.

- ``make mutant-proofs`` proves the mutated copy against the sources with the
  equivalence checker, from reset and with registers free, at the ports of the
  mutant's block and at the chip's ports (``tools/mutant_proof.sh``, with
  ``PROOF_BUDGET_S=600`` in place of the default 900 s).
- ``make mutant-traces`` binds a monitor to the output pins of ``ima_chip``
  (``fr_tx_data``, ``utp_rx_data``, ``utp_rx_soc``, both clav pins,
  ``spi_miso`` and ``tdo``), runs all twelve bench runs on the sources and on
  each mutated copy at seed 1, and compares every change of those pins with
  its time.

.. list-table:: Equivalence with the sources
   :header-rows: 1

   * - mutant
     - ports of
     - verdict
     - wall time
     - first difference
   * - 5
     - ``ima_tx_link``
     - not equivalent
     - 22 s
     - ``tq_rd_addr[0]``
   * - 5
     - ``ima_chip``
     - no answer
     - 602 s
     -
   * - 7
     - ``ima_merge``
     - not equivalent
     - 11 s
     - ``rq_discard``
   * - 7
     - ``ima_chip``
     - no answer
     - 571 s
     -
   * - 91
     - ``ima_tx_link``
     - not equivalent
     - 43 s
     - ``tq_rd_addr[0]``
   * - 91
     - ``ima_chip``
     - no answer
     - 602 s
     -
   * - 96
     - ``ima_tx_link``
     - not equivalent
     - 20 s
     - ``tq_rd_addr[0]``
   * - 96
     - ``ima_chip``
     - no answer
     - 590 s
     -

The make target fails, as it must while a survivor is not proved. The
control runs show that both verdicts can be reached. The unchanged
sources are proved equal to themselves at the ports of ``ima_tx_link`` and
of the chip, and mutant 18, which ``stuff`` and ``queue`` catch, is found not
equivalent at the ports of ``ima_counters``:

::

  mutant unchanged at the ports of ima_tx_link: equivalent in 6 s, equivalence 5 s
  mutant unchanged at the ports of ima_chip: equivalent in 28 s, equivalence 17 s
  mutant 18 at the ports of ima_counters: not equivalent in 12 s, equivalence 11 s, first difference at u_counter_bank.u_macro.A_ADDR[7]
  MUTANT PROOFS FAIL

.. list-table:: Output pins of the chip in the bench runs, seed 1
   :header-rows: 1

   * - mutant
     - pins alike
     - pins differ
   * - 5
     - all 12
     - none
   * - 7
     - all 12
     - none
   * - 91
     - 11
     - ``bist_stopped``, from 1,216,975 ns
   * - 96
     - all 12
     - none
   * - 18 (caught)
     - 8
     - ``links``, ``queue``, ``stuff`` and ``workload``, each of which fails

At seeds 2, 3 and 4 (commit 28015db, with ``TRACE_REUSE=1``) the eight runs
that carry traffic (``bist_stopped``, ``links``, ``workload``, ``queue``,
``delay``, ``stuff``, ``rejoin`` and ``lods``) were traced again. The pins of
mutants 5, 7 and 96 stayed alike in all 72 runs. Those of mutant 91 differed
in ``bist_stopped`` at every seed and in ``links`` at seed 3 (from
4,593,315 ns), and every run passed.

No survivor is proved. At the block's ports each differs, as expected,
because the mutant changes what the block asks of its neighbours: the order
of reads of the transmit queue (5, 91, 96) and the cycle of the discard
(7). At the chip's ports the checker found neither a difference nor a proof
within 600 s. A proof at that level can't succeed for these mutants while
the macros are black boxes compared at their pins, because each mutant
moves reads of a macro in time: the transmit queue for 5, 91 and 96, and a
delay buffer for 7, whose cursor goes on to its next cell up to three
cycles earlier after an early discard. The four mutants therefore stay
listed survivors.

Mutant 91 is not silent at the pins, which corrects the argument above. A
trace of ``bist_stopped`` that also logged ``fr_tx_link``, made the same way
on the sign-off's mutant netlist of release 1.0, shows the difference: cell
589 of line 7 (at 1,216,995 ns) goes out as a filler cell (header 00 00 00
0B) where the sources send a user cell, and that user cell follows one cell
later. Every cell still arrives in order and byte for byte, so the run
passes, and the word refetched at the cell start met its byte in every run.
The cause, read from the RTL and not traced, is the prefetch of word 0 in
place of word 1. It adds one read of the transmit queue for each user cell,
and the mover's write waits behind the engine's read, so a cell enters the
queue a cycle later and the scheduler assigns a filler cell in that cycle.

Traced the same way on the sign-off's mutant netlist, the four mutants give
the same pin changes in all twelve runs at seed 1 as the patches, so the
patches make the drawn changes.

No bench check written from the specification kills mutant 91. The
specification lets the scheduler send a filler cell whenever the group's
queue is empty and gives no cycle for a cell to reach the queue, so only a
comparison with a cycle-exact trace of the sources would see the shifted
cell. For mutants 5, 7 and 96 no run changed a pin at all, so no check
added to the present runs can catch them. A run that could would need the
transmit queue full while two links ask for words in one cycle (5, 96), or a
link of group 1 aborted while a read of its cell is in flight and the next
link's cell already written (7). Even then, by the reading of the RTL, the
outputs only move in time, by a cycle of the mover or a few cycles of the
cursor, and the specification gives neither to the cycle. The one
difference in count is a watchdog of mutant 7: its cursor starts waiting on
the next link up to three cycles earlier, so a WATCHDOG that runs out within
those cycles skips a link that the sources keep. The specification counts
WATCHDOG cycles of waiting on a link but not the cycle in which the waiting
starts, so a check of that case would again rest on the sources' timing.

Each proof at the chip's ports ended on its budget without finding a
relation between the registers of the two designs. Not run: the four runs
without traffic at seeds 2 to 4, and the proofs at the chip's ports with a
budget beyond 600 s. An earlier attempt at the chip's ports with 900 s, which
compared both designs from reset and did not keep registers by name, also
ended without an answer for mutants 7 and 91.
