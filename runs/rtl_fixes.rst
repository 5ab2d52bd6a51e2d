RTL changes after the freeze
===========================

The RTL was frozen at commit 4090a2a. Five changes followed, each with its
reason in the review table or the run records, and each with a run written
before it and seen to fail on the frozen RTL. The RTL with them is the new
freeze, named in the README.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - change
     - reason
     - fix
     - run, frozen RTL against the fix
   * - port B BIST completion (b23bde8)
     - review row S1: a port B collar of a two-port macro whose clock never
       ran read as passed
     - every collar reports a pass only after the last operation of its own
       port; the port B results cross to the controller through two-stage
       synchronizers, and a result that still reads passed right after the
       clear marks the macro failed
     - ``make bist-escape`` (in CI): fail bits 0x000 and BIST ESCAPE FAIL on
       the frozen RTL; 0x500 (both cell buffers) and a pass with the fix
   * - stuff cell with a bad CRC-10 (7071e2d)
     - the messages model releases the cell after an accepted ICP cell with
       LSI = 0 as stuff, while the receive engine kept it as an OAM cell and
       shifted the link's positions
     - the cell is released as the stuff cell and counted as stuff and as a
       CRC-10 error; a stuff cell that repeats a corrupted first ICP cell is
       released as well
     - ``+test=stuff``: on the frozen RTL the stuff cell is kept as a cell at
       the next position and the link loses its IMA frame; with the fix the
       run passes, no cell lost or out of order and both counts right
   * - power-up data after a rejoin (7ae09fb)
     - merge model counterexample, review row M3
     - the receive engine counts the cells written since the link's
       positions became valid (``lk_depth``, up to 145), and the cursor
       skips a cell further back without reading it
     - ``+test=rejoin``: on the frozen RTL the merge reads slots that the
       rejoined link has not written since reset and forwards what they hold;
       with the fix the run passes. The model variant without the rule still
       fails (read of an undefined value)
   * - count of short UTOPIA transmit cells (39bed45)
     - a short cell was dropped without a count
     - group counter kind 8, through a toggle synchronized into ``clk``
     - ``+test=queue`` sends short cells: group counter 8 reads 0 on the
       frozen RTL and passes with the fix
   * - LODS on the late link (55d194d)
     - specification, Alignment: when one link lagged all others by more than
       MAX_DELAY, the fast links took LODS and the late link stayed
     - the links outside the largest set of usable links within MAX_DELAY of
       each other take LODS; a tie goes to the set whose slowest link is later
     - ``+test=lods`` on a group of three links: on the frozen RTL the fast
       links take LODS (link 0 shows status 07000bc9); with the fix link 2
       alone takes LODS and no cell of links 0 and 1 is lost

All twelve bench runs pass on the new RTL (``signoff run --only
design,bench``, 17 of 17 items), in 76 s of CPU together against the aim of
40 s. The lods run first failed on the new RTL too, because it checked the
loss one frame after the lag, while the far end sends user cells on the late
link for up to three frames (the report in the next ICP cell, the latch at the
next frame start and the frame after it). It now waits those frames before it
counts, so the 27 cells that link 2 carried in them fall before the check, and
a loss on links 0 and 1 still fails it. ``make test`` on a clean clone with an
empty HOME passed (6 passed, 0 failed), with mutants 26 of 30 and 17 of 20
and coverage 97.9% of lines and 95.7% of branches.

The rejoin run fills the delay buffer before a reset, because a slot never
written reads as zero in the bench's simulator, which the merge already
takes as missing. It exercises the fault only while the rejoin timing stays
as it is: on the frozen RTL only four reads fall into slots not written since
the reset.

Synthesis counts at the slow corner, from the synthesis log of each commit
(estimates; the count moves by a few hundred cells with restructuring on the
delay buffers' read path that the changes do not touch):

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - registers
   * - frozen (43500fc)
     - 39,919
     - 11,648
   * - stuff cell and rejoin (7ae09fb)
     - 39,998
     - 11,738
   * - port B completion (b23bde8)
     - 41,528
     - 11,697
   * - port B completion and short cells (39bed45)
     - 41,655
     - 11,717

Open
----

- The LODS change has its review row (S4 in the review table). It has no
  hysteresis: a link at exactly MAX_DELAY can leave and rejoin from one round
  to the next, and no run holds a link there.
- No bench run covers a stuff event whose first ICP cell has the bad CRC-10.
  If that error lies in the IFSN or offset, the link runs one position ahead
  until the next ICP cell takes it out with LIF (specification, Stuff
  events).
- The rejoin run exercises the fault only at the timing it has now.
- The layout of this RTL is the one of release 1.0 (``runs/full_signoff.rst``,
  ``runs/closure.rst``). The hold miss on the scan hop into ``fr_clk_int``
  that a 280 µm trial had shown is not in it, and ``make bist-escape-netlist``
  passes on its final netlist.

Release 1.1
-----------

Fix 1: boundary scan from a random start state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bscan run fails on release 1.0 when the simulator draws random start
values. Built as the sign-off builds the bench (``signoff run
signoff/ima_chip.toml --only bench``, commit 11e23d7) and started with
``+verilator+rand+reset+2 +verilator+seed+7``, the first SAMPLE capture finds
the idle UTOPIA side driven::

   33151.0 ns CHECK FAILED round 0: cell 31 (utp_tx_clav[0]) captured 1 from the idle receive side
   33151.0 ns CHECK FAILED round 0: control cell 54 captured 1 from the idle receive side
   33151.0 ns CHECK FAILED round 0: cell 55 (utp_rx_clav[0]) captured 1 from the idle receive side
   33151.0 ns CHECK FAILED round 0: cell 59 (utp_rx_data[0]) captured 1 from the idle receive side

Four more data cells (``utp_rx_data`` bits 1, 5, 6 and 7) follow, and the
same eight fail rounds 1 and 2 (24 errors in all). Seeds 1 to 40 of that build
fail 20 times.

The run holds ``rst_n`` low from time zero with every clock stopped. In
silicon the asynchronous clear of the UTOPIA output registers acts on the
level of ``rst_utp_n``. The two-state simulator acts only on an event, a
falling edge of the reset or a clock edge while it is low. ``rst_utp_n`` is
the output register of its reset synchronizer, and where that register starts
at 0 the reset is low from the first instant, never falls, and no ``utp_clk``
edge comes. ``utp_rx_clav_oe``, ``utp_rx_clav``, ``utp_tx_clav`` and
``utp_rx_data`` then keep their start values until the capture (1, 1, 1 and
0xE3 at seed 7, read by a probe in a copy of the bench). No pad enable is
driven or unknown in reset: the four-state check below finds all twelve
released in a reset with every clock stopped, on the RTL and on both netlists
of release 1.0. The fault is in the bench, which resets the chip without the
running clock that the specification asks of ``rst_n`` (40 ns with ``clk``
running, section Resets).

Two patches fix it, with no change to the logic:

- ``eco/11-bscan-reset-clocks.patch``: the bscan run lets ``clk`` and
  ``utp_clk`` run for eight ``clk`` cycles after the ``trst_n`` pulse, with
  ``rst_n`` still low, and then stops them as before.
- ``eco/10-reset-assertion.patch``: with the clocks running in reset, the
  assertion ``bist_holds_functional_domains`` of ``ima_clock_reset`` failed
  at the first ``clk`` edge (105 ns) at 10 of 100 seeds, because it sampled
  the start value of ``bist_clk_sel`` before that edge cleared it. It now
  skips the cycles in which ``rst_n`` is low. The same assertion failed the
  registers and resets runs of release 1.0 at 5 ns at seeds 6 and 12, and
  these pass with the patch.

Synthesis of the patched RTL gives a netlist equal to release 1.0's apart
from its header (42,410 cells, 11,925 registers), so the fix adds no register
and no cell.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - bscan run from random start states
     - release 1.0 (11e23d7)
     - with eco/10 and eco/11 (df93897)
   * - sign-off's build, seeds 1 to 40
     - 20 failed
     - 0 failed
   * - ``make bscan-random``, RTL, seeds 1 to 32
     - 18 passed, 14 failed
     - 32 passed, 0 failed
   * - ``make bscan-random-netlist``, release 1.0's final netlist, seeds 4
       to 7
     - 3 passed, seed 6 failed (cell 31, ``utp_tx_clav``, captured 1)
     - 4 passed, 0 failed
   * - ``signoff run signoff/ima_chip_eco1.toml --only design,bench``
     - 17 of 17 items (without random start)
     - 17 of 17 items, runs 50 s in all

The release 1.0 column of the script was run with
``BSCAN_SOURCES=.`` on the unpatched checkout.

Four-state reset check on every pad
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/fourstate`` read the twelve enables by the RTL's net names, so it
ran on the RTL alone, and it ran the clocks through the reset. It now lists
every output pad instance of the design (22, of which 12 are tri-state) and
reads each pin and enable at its pad, so it runs on a netlist as well
(``make fourstate-netlist NETLIST=FILE``) and on the patched RTL (``make
fourstate``). A second run holds every clock stopped for 1,000 checks in
reset, in which every tri-state pad must be released, and then releases the
reset with the clocks running and checks as before.

.. list-table::
   :header-rows: 1
   :widths: 40 18 22 20

   * - design
     - clocks running
     - clocks stopped in reset
     - without reset
   * - release 1.0 RTL and patched RTL
     - pass
     - pass
     - fail, 18,971 faults
   * - release 1.0 synthesized and final netlists
     - pass
     - pass
     - fail, 22,001 faults
   * - final netlist with ``RESET_B`` of ``utp_rx_clav_oe`` tied high
     - pass
     - fail, 1,000 faults in 1,000 checks
     - fail
   * - RTL with ``utp_rx_clav_oe`` cleared on the clock only
     - pass
     - fail, 1,000 faults in 1,000 checks
     - fail

The two faulty copies were made for this record and are not kept. The run
with the clocks running passes on both, so the stopped run is what catches an
enable that needs a clock to clear.

Power-up of the other runs from random start states
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Built as the sign-off builds the bench and started with
``+verilator+rand+reset+2 +verilator+seed+N``, seeds 1 to 16 of every run
fail 17 times apart from ``lods`` on the patched copy with ``eco/20``,
``eco/30`` and ``eco/50`` of commit 4e802ee. Release 1.0 fails links at seeds
3 and 7 and resets at seeds 11 and 14 with the same lines::

   4268848.0 ns CHECK FAILED link 1 does not lead link 0 (delays 38 and 1 cells)
   1064365.0 ns CHECK FAILED group 0 passed 0 cells within 40704 cycles, 20 expected
   1606926.0 ns CHECK FAILED group 0 not operational within 150000 cycles (group status 00000300)

Every run but bscan held ``rst_n`` and ``trst_n`` low from time zero and
released both after 53 ns, against the 100 ns that the specification asks of
``trst_n`` (section Resets). As in fix 1, the two-state simulator clears a
register only on a falling edge of its reset or on a clock edge while the
reset is low, and a reset that is low from the first instant never falls.
The causes below were read in copies of the patched bench that dump
waveforms.

At seed 11 the output register of the synchronizer of ``rst_func_n`` starts
at 0. The transmit contexts of ``ima_tx_link`` are clocked through clock
gates that open only for a request or a fetch of their link, and none comes in
reset, so link 0's keep their start values, among them ``word_inflight_q`` 1,
``word_one_issued_q`` 1 and ``word_next_q`` 0x76AF9009446E3689. With a word
fetch marked in flight and none issued, link 0 never fetches from the
transmit queue. Each of its user cells carries the start word in all six
payload words, and no queue slot is freed, because the fetch of a cell's last
word frees it. Group 0 receives 15 unknown cells from 745,435 ns on, the ten
printed all alike, and then nothing. The UTOPIA interface reset does not reach
the transmit engine, so in the resets run traffic comes back only after the
run's own ``rst_n`` pulse. Seven runs fail at seed 11 with the same unknown
cell.

At seed 14 ``rst_func_n`` also starts at 0, and link 0's transmit context
starts with a descriptor request marked pending (``requested_q`` 1). The
link waits for the scheduler's answer to a request that was never made, so it
asks for no descriptor (no request in the first 500 µs) and sends idle cells
only. Its receive side reaches cell delineation and drops the idle cells, so
no ICP cell arrives, the link never reaches IMA frame synchronization
(LINK_STATUS 0x189) and group 0 never becomes operational. Seven runs fail.

At links seed 3 the TAP's ``extest`` register starts at 1 and keeps it until
the first falling ``tck`` edge at 101.3 ns, so the core takes ``rst_n`` from
the update stage of its cell, which starts at 0, and leaves reset at 115 ns,
not at 65 ns. The bench then needs one more STATUS read before the counters read
ready, and that read moves every later step of the run by 5,360 ns against
the framer. At the delay read link 0 shows 1 cell and link 1 38,
where seed 1 shows 0 and 39. The specification allows the slowest link to
read one cell high (section Alignment), so the check asked for more than the
specification gives. Seed 7 fails at the same instant with the same readings,
and seed 12 with 1 and 39 cells. Their start states were not read.

In silicon all of these registers have their clear pin on a reset that is low
from power-up, and the level clears them. The faults are in the bench, and
``eco/81-bench-power-up.patch`` fixes them with no change to the logic:

- ``trst_n`` starts high and every run pulses it for 100 ns, so the TAP is
  cleared on its falling edge.
- ``rst_n`` is low from time zero as before, is released after 53 ns and is
  asserted again for 53 ns after 16 ``clk`` cycles, when every domain has
  left reset. The second pulse gives each reset net a falling edge.
- The links run accepts 0 or 1 cells for link 0 and needs 2 or more for
  link 1. With the two readings swapped in a scratch copy the check fails
  (``link 1 does not lead link 0 (delays 0 and 38 cells)``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - seeds 1 to 16, random start, patched copy
     - eco/20, 30, 50, 80
     - with eco/81
   * - workload, bist, delay, queue, stuff
     - 2 failed each (11, 14)
     - 0 failed
   * - resets
     - 2 failed (11, 14)
     - 0 failed
   * - links
     - 5 failed (3, 7, 11, 12, 14)
     - 0 failed
   * - registers, bist_stopped, bscan, rejoin
     - 0 failed
     - 0 failed
   * - lods
     - 14 failed (all but 3 and 7)
     - 16 failed
   * - ``clk`` cycles of the twelve runs, seed 1
     - 3,854,514
     - 3,854,733
   * - CPU of the twelve runs, seed 1
     - 64.0 s
     - 65.1 s

``lods`` fails at every seed with the line of the release 1.0 record
(``link 2 at MAX_DELAY changed state: 0 of 24 reads out of the set``), which
no RTL patch covers yet. It passed at seeds 3 and 7 without ``eco/81``, where
the core left reset 50 ns late, which was not looked into further. With
``eco/81`` the delay read gives 0 and 38 cells at all 16 seeds. The CPU times
are user time, four runs at a time on a machine with a load of 9 to 21.
Release 1.0 with ``eco/10``, ``eco/11``, ``eco/80`` and ``eco/81`` passes
links at seeds 3 and 7 and resets at seeds 11 and 14.

The bench step of the ECO's sign-off (seed 1, no random start) passes 16 of
17 items with the three RTL patches and ``eco/81`` in a scratch copy, ``lods``
failing, and reports 55 s for the runs. On release 1.0's RTL with ``eco/80``
and ``eco/81`` it passes 13 of 17, with ``bist_stopped``, ``queue``, ``lods``
and ``stuff`` failing as in the record of ``eco/80``.

Open
~~~~

- The ECO's final netlist does not exist yet, so ``make
  bscan-random-netlist`` and ``make fourstate-netlist`` have run only on
  release 1.0's netlists.
- The sign-off's gate-level runs and mutant check were not run with
  ``eco/81``.
- Both lock-ups above end only with ``rst_n``. They need a start state that
  the clear pins of these registers rule out in silicon, so the RTL is left
  as it is.

Fixes 2, 3, 5 and 6: RTL patches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four RTL patches fix weaknesses that the integration notes list for release
1.0, and each was checked first by a bench check of release 1.1
(``eco/80-bench.patch``, commit 615c28b) that fails on release 1.0. The failing lines below come from
that bench on release 1.0's RTL (``runs/bench_faults.rst``), and the passing
lines from the bench step of ``signoff/ima_chip_eco1.toml`` on the copy with
the four patches of e0dcc74 and that bench.

Disabled link held in HUNT (``eco/20-link-hunt.patch``)
   Cause: the receive engine updates a link's context only in a cycle that
   carries a byte of that link, so a link whose enable was cleared kept
   delineation and IMA frame synchronization until its next byte, and a link
   enabled again before that byte went on from its old state. Fix: a
   register per link (``u_rx_link.link_off``) is set while the enable is
   clear and cleared by the link's next byte. Until then the link's
   delineation and frame sync outputs read 0, and that byte returns the
   context to HUNT with an abort, as the kill does for a disabled link.
   Release 1.0: ``862857.0 ns CHECK FAILED link 6 keeps delineation or IMA
   frame synchronization after it left (status 00000300)``. Release 1.1:
   ``bist_stopped`` passes. A scratch run that enables the link again before
   its next byte read status 00000311 on release 1.0 and 00000049 with the
   patch.

Short cells counted (``eco/30-short-cells.patch``)
   Cause: the short-cell event of each group had a pending count of four
   bits like every event bit, while short cells can come once per
   ``utp_clk`` cycle. Fix: that event gets a count of nine bits
   (``u_counters.short_pending``), which holds the 408 short cells that can
   come during the clear sweep and one full visit with eight groups, and the
   count taken by the engine widens to nine bits. The toggle and its
   synchronizer into ``clk`` are unchanged, so the crossing stays as listed.
   Release 1.0: ``2311482.0 ns CHECK FAILED group 0 short cell counter 23, 47
   short cells sent``. Release 1.1: ``group 0: 47 short cells sent, short
   cell counter 47`` (group 1: 48 of 48). A scratch burst of 1,992 one-byte
   cells counted 613 on release 1.0 and 1,992 with the patch.

Stuff cell after a bad IFSN or offset (``eco/50-stuff-crc.patch``)
   Cause: the stuff cell was recognized only by repeating the IFSN and offset
   of the cell before, which the CRC-10 error of that cell could have
   changed. Fix: while the link's positions are valid, a held cell also
   repeats the cell before when its IFSN and offset equal the link's position
   less one. The comparison is registered at the offset byte into the
   context's existing ``repeat_pos`` bit, so no register is added and the
   end-of-cell logic is unchanged. Release 1.0: ``2789485.0 ns BOARD ERROR
   group 1: cell 1030 again or out of order, 1032 expected``, then ``CHECK
   FAILED group 1 lost 76 cells after a stuff event with a bad ifsn`` and LIF
   on link 0. Release 1.1: ``stuff`` passes with no cell lost, no LIF, two
   stuff cells and two CRC-10 errors counted.

Hysteresis at MAX_DELAY (``eco/55-lods-hysteresis.patch``)
   Cause: a link at exactly MAX_DELAY reads MAX_DELAY + 1 in single rounds,
   whenever a cell starts between the samples of its window, and the aligner
   took every round on its own. Fix: a link leaves the set only after two
   rounds in a row outside it (``u_align.was_outside``), and a link with LODS
   rejoins only within MAX_DELAY − 2 cells (specification, Alignment).
   Release 1.0: ``2034526.0 ns CHECK FAILED link 2 at MAX_DELAY changed
   state: 0 of 24 reads out of the set, scci 42 to 46 in 21137 cycles``.
   Release 1.1: ``link 2 at MAX_DELAY for 21137 cycles: 0 of 24 reads out of
   the set, scci 16 to 16, 0 cells lost``. In scratch runs of a group of
   three links with MAX_DELAY 4 and 150 status reads each, release 1.0
   changed state 6 times at 212 bytes behind and 61 times at 222, and the
   patch none at 212, 222, 240 and 280 bytes. With the link 280 bytes
   behind and out, raising MAX_DELAY to 5 or 6 kept it out and 7 or 8 took
   it back.

Fix 4, the transmit scheduler, has no patch. The bench check of the transmit
order passes on release 1.0 with one link 2 and 2.5 cells behind, so the
scheduler is left as it is. In a scratch run of the bench with a lag of four cells (212
requests) a position of the late link was dropped, because its queue of four
assigned positions was full, while 3.77 cells dropped none. The specification
does not bound the transmit lag.

With the four patches, the twelve bench runs pass with the bench of release
1.0 (106 s, 61 s of CPU) and with ``eco/80-bench.patch`` (122 s, 50 s of
CPU). With every patch of c18281e (``eco/10`` to ``eco/80``) they pass in
109 s (61 s of CPU).

The mutant and coverage checks (``signoff run signoff/ima_chip_eco1.toml
--only mutants,coverage -j 4``) ran once on the copy with ``eco/20`` to
``eco/55`` and ``eco/80``, without ``eco/10`` and ``eco/11``. Both
pass. Of the draw over all modules 27 of 30 are caught (one proved equal and
one set aside), and of the control draw 18 of 20. Four survivors are those of
release 1.0 (5, 8, 91 and 96 in this draw, which ``runs/bench_faults.rst``
numbers 5, 7, 91 and 96). The fifth,
mutant 28, is new logic of ``eco/20``: ``rx_link_en[2]`` stuck at 1, which
leaves the status of link 2 unmasked while it is disabled. No run reads a
disabled link 2, since the HUNT check reads link 6. Coverage now misses the
branch of ``ima_rx_assembly`` in which a second disagreeing ICP cell takes a
link out with LIF, which only the fault of ``eco/50`` reached in the bench.

Sizes of the RTL patches
~~~~~~~~~~~~~~~~~~~~~~~~

Standalone synthesis of each changed module at the slow corner with a 10 ns
clock and no port constraints gives the cells that each patch adds (estimates,
made outside the repository with the synthesis tool's default flow). The
registers whose fan-in changes are named for the ECO's cone copy.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - patch
     - cells
     - registers
     - registers with a changed fan-in
   * - ``20``
     - +64
     - +8
     - ``link_off`` (new); the state, count and write fields of the eight
       delineation contexts (48 bits) and five byte-stage registers; the
       link state registers of ``u_link_ctrl`` and the read register of
       ``u_spi`` through the masked status
   * - ``30``
     - +165
     - +15
     - ``short_pending`` (18, new), ``take_count`` (9, five new), ``bank_din``
       and the engine's state, address and scan registers; eight bits of
       ``pending`` are removed
   * - ``50``
     - +40
     - 0
     - the ``repeat_pos`` bit of the eight assembly contexts
   * - ``55``
     - +132
     - +16
     - ``was_outside`` (8 per group, new); ``lods``, ``count``, ``rank`` and
       ``outside`` of both groups

The whole chip, synthesized with the project's script at two threads:

.. list-table::
   :header-rows: 1

   * - RTL
     - logic cells
     - registers
     - slack estimated by synthesis
   * - release 1.0 (1199be7)
     - 40,289
     - 11,925
     - 0.010 ns
   * - with eco/20, 30, 50 and 55 (e0dcc74)
     - 40,660
     - 11,964
     - 0.12 ns

The latest path is the same in both, inside the transmit engine. The
receive engine's end-of-cell path, which the first form of ``eco/50`` had
lengthened by a 15-bit comparison (slack 1.70 ns standalone on release 1.0,
−0.34 ns with that form), keeps 1.17 ns with the registered comparison.
