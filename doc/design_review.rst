=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. A second review of the plan covered the clock multiplexers in test
mode, the relation between delay-buffer slots and frame positions, and the
sharing of the cell buffers between groups. The two protocol models in
``model/`` then checked the link and group state machine and the merge
pipeline, and their findings are listed with the others.

Each row gives the failing case, its severity, the fix taken into the plan
and the specification, and the testbench run (``+test=NAME``), model or
sign-off run that covers it. A run that does not exist yet is marked planned.
Severity is high where cells are lost, duplicated or misordered in normal
operation, a group or a test mode hangs, or a sign-off target is missed, and
medium where the fault needs an error or a rare combination of events.

Findings of the plan review
===========================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A 1-link group and a 7-link group share the 36 transmit-queue slots.
       The ATM layer fills the 28 free slots with cells for the 1-link group
       in about 30 us, and the 7-link group then sends fillers on most of its
       links. An even split of 4 slots per group starves an 8-link group.
     - high
     - Each group reserves its active links plus two slots, and its share of
       the remaining slots is capped.
     - ``+test=workload``
   * - R2
     - At 32 ms of differential delay the oldest cell of the fast link is
       overwritten about 43 us after it becomes readable, while a merge that
       waits word by word on another group's user cell can be held for up
       to 200 us.
     - high
     - The cut-through state is kept per group, and the shared datapath
       serves any group that has a readable word. The specification states
       the longest merge lag and the largest tolerated differential delay.
     - ``+test=delay``
   * - R3
     - A second PHY device on the UTOPIA Level 2 bus drives ``TxClav`` high
       while this chip drives it low, and likewise on receive data and SOC.
       EXTEST cannot release these outputs either.
     - high
     - The 11 UTOPIA outputs use tri-state pads, enabled only while this
       chip is polled or selected, with boundary-scan control cells.
     - ``+test=bscan`` for the enables; a second PHY address on the bus
       model is planned
   * - R4
     - With cells 0 to 2 committed and cell 1 half sent, a reset of the
       ``utp_clk`` domain alone clears the read pointer but not the write
       pointer, so cells 0 and 1 are sent again. On transmit the core sees
       33 cells in an 18-cell buffer.
     - high
     - The UTOPIA interface reset covers both clocks of both cell buffers,
       clears both pointer sets and their synchronizers, and drops a partly
       sent cell.
     - ``+test=resets``
   * - R5
     - A stuff event repeats an ICP cell. A merge that only drops ICP cells
       takes the repeated cell as link 1's turn (c0, c2, c3, c4, c1), and a
       transmitter that never stuffs drifts a 100 ppm link into the buffer
       limit in about 320 s.
     - high
     - The receive engine marks a stuff cell, the merge drops it without
       taking the link's turn, and the scheduler stuffs as the clock mode
       requires.
     - ``+test=links``, ``+test=workload``; messages and merge models
   * - R6
     - The merge has forwarded words 0 to 3 of a cell when the framer raises
       an alarm on that link. Words 4 to 6 never arrive, the group stalls
       and the other links overflow within 32 ms.
     - high
     - The write pointer returns to the start of the slot, the merge
       discards the uncommitted cell and skips the link at that position,
       and a watchdog below the buffer limit covers a silent stop.
     - ``+test=links``; merge model
   * - R7
     - Traffic keeps writing the delay buffers while the TAP loads MBIST,
       although no access is allowed in the cycle before and after
       ``BIST_EN`` changes, and after BIST the pointers address March
       backgrounds.
     - high
     - MBIST first holds the functional domains in reset with every ``MEN``
       low, ``BIST_EN`` is switched from the ``clk`` domain, and the exit
       goes through the normal reset release.
     - ``+test=bist``
   * - R8
     - The counter bank powers up random and its clear takes 256 cycles,
       while an SPI read can complete its address 128 cycles after reset.
     - medium
     - A clear sweep runs after every reset and after BIST, events are held
       meanwhile, and the SPI port reports not ready.
     - ``+test=registers``, ``+test=resets``, ``+test=bist``
   * - R9
     - The macros' Liberty views time read data only from the functional
       clock pins, and port B of the cell buffers stayed on ``utp_clk`` in
       BIST, so the 100 MHz BIST read path was untimed.
     - high
     - Each macro's functional and BIST clock pins share one net, and the
       ``utp_clk`` domain moves to ``clk`` in BIST as in test mode.
     - bist-mode timing report with every macro read path at 10 ns
       (planned)
   * - R10
     - A stock tree from a corner pad reaches the north-east band through
       about 4.2 mm and 21 buffer stages, 3.94 ns with the derate, against
       the 3.5 ns insertion limit.
     - high
     - ``clk`` enters at the middle of the south edge, and a designed trunk
       of strong buffers on wide Metal4 runs up the central channel with a
       latency budget per segment and the tree built below its taps.
     - insertion delay at every clock pin at the slow corner, before and
       after the hot-spot work (planned)

Findings of the second review
=============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A glitch-free clock multiplexer cannot switch to ``clk`` while
       ``utp_clk`` is stopped, or while the framer divider is held in reset,
       so scan and BIST hang.
     - high
     - Static selects are switched only while the domain is in reset, the
       multiplexers are plain mux cells, and their state is kept off the
       scan chains. Every collar returns a completion result, and a port B
       collar that never ran reads as failed (below).
     - ``+test=bist_stopped``; scan shift on the final netlist with
       ``utp_clk`` held low and held high (``tests/scan/run.sh``); MBIST with
       the ``utp_clk`` select held on the stopped clock, on the RTL and the
       final netlist (``tests/bist_escape/run.sh``)
   * - S2
     - A skipped or aborted cell breaks the relation between delay-buffer
       slots and frame positions. A late cell is taken for a later
       position, or a cell skipped by the watchdog arrives late.
     - high
     - Word 0 of every cell carries its position tag, the merge compares it
       with the position it awaits, and a link rejoins only at new ICP frame
       synchronization.
     - ``+test=links`` for a paused link that resumes and for a leading
       link that loses delineation and rejoins; merge model
   * - S3
     - A group whose PHY address is no longer selected fills a shared cell
       buffer, receive or transmit, and stops the other groups.
     - high
     - Both cell buffers reserve slots per group. On a full receive share
       the merge drops and counts whole user cells and keeps reading the
       links in step.
     - ``+test=delay`` for a receive side that is not read and a transmit
       side that is not served
   * - S4
     - With one link of a group more than MAX_DELAY cells behind the others,
       the first rule measured every link against the slowest one, so the
       fast links took LODS and the late link stayed, and the group lost the
       cells of every link but one.
     - high
     - The aligner keeps the largest set of links within MAX_DELAY of each
       other, a tie going to the set whose slowest link is later, and only
       the links outside it take LODS (specification, Alignment). Release
       1.0 has no hysteresis, so a link whose distance stays at MAX_DELAY
       can leave and rejoin the set from one round to the next. From release
       1.1 (``eco/55``) a link leaves only after two rounds in a row outside
       the set and rejoins only within MAX_DELAY - 2.
     - ``+test=lods`` on a group of three links: link 2 alone takes LODS and
       no cell of links 0 and 1 is lost. With the checks of release 1.1 the
       run also holds link 2 at exactly MAX_DELAY for about 140 rounds: on
       release 1.0 the group's SCCI moves from 42 to 46, with ``eco/55`` it
       stays at 16 and no cell is lost (``runs/rtl_fixes.rst``)

The run for S1 showed a weakness in the first fix. Port B of each two-port
cell-buffer macro has a BIST collar that has no reset and is cleared on its
own clock. If the ``utp_clk`` multiplexer stayed on a stopped ``utp_clk``,
that collar would never run, and its fail bit in the 13-bit status would read
0, so the status could not tell a passed port B from one that never ran.

Each collar now returns a result that reads as failed until it has seen the
last operation of its own pass with no miscompare, and the port B results
reach the controller through a two-stage synchronizer. Because a collar that
never ran keeps an old or random result, the controller also requires each
port B result to read failed at the end of the enable step, after the clear
(see the specification, Memory BIST). A copy of the RTL with the
multiplexer's select held on ``utp_clk`` reported fail bits 0x000 in both
tests of ``+test=bist_stopped`` before the fix and reports 0x500 (bits 8 and
10) after it. ``tests/bist_escape`` (``make bist-escape`` on the RTL in CI,
``make bist-escape-netlist`` on the final netlist) forces the multiplexer's
select onto the stopped clock, runs the memory test through the TAP and
requires fail bits 0x500.

Findings of the protocol models
===============================

Each finding below was found by a model with the rule as first written,
unless the row says otherwise, and the fixed models pass. The rule as first
written is kept as a constant in the model, and ``make -C model faults``
checks that every such variant still fails.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A link's Tx state becomes ACTIVE only in an OPERATIONAL group, and
       the group becomes OPERATIONAL only with enough links whose Tx and Rx
       states are ACTIVE. Both ends start up, reach INSUFFICIENT_LINKS and
       stay there.
     - high
     - The Tx state of a link becomes ACTIVE once the group has left
       start-up (INSUFFICIENT_LINKS or OPERATIONAL) and the far end reports
       the link's Rx state USABLE or ACTIVE.
     - messages model; group start-up to OPERATIONAL in ``+test=links``
   * - M2
     - Link 0 is one frame ahead of link 1. The near end reaches
       INSUFFICIENT_LINKS on link 0's ICP cell, which shows the far end in
       START_UP_ACK, and then takes the older ICP cell of link 1, which
       still shows START_UP and the link states of the frame before. The
       far-end view goes back by up to two frames, and Tx states and the
       announced set can change back and forth.
     - medium
     - Far-end group state and link information are taken only from an ICP
       cell whose IFSN is not one or two frames behind the newest IFSN
       accepted for the group. The reference is forgotten after three frame
       times without an accepted ICP cell, and not when the links lose frame
       synchronization, because a slower link can still deliver an older
       ICP cell after the faster link has been removed.
     - found by the messages model with unbounded delay; the delivered
       model keeps the delay within a frame, where the variant does not
       fail; start-up with one frame of differential delay (planned)
   * - M3
     - An abort on link 1 is followed by a new ICP cell, so link 1's
       position moves on while its slot does not. For the position before
       the ICP cell the merge computes a slot that has not been written
       since reset, and reads power-up data as a cell.
     - high
     - The receive engine also exports the number of cells committed since
       the link's positions became valid (``lk_depth``, saturating at 145),
       and the merge takes a cell further back than that as missing. The
       count restarts whenever a link learns its position again.
     - merge model, which fails without the rule; ``+test=rejoin``, which
       reads the first positions after link 0 rejoins from slots not
       written since the reset
   * - M4
     - The merge reads the oldest slot of a link, 145 positions behind the
       link's current one, while the receive engine finishes its current
       cell and starts the next one in that slot. The later words then
       belong to the new cell.
     - high
     - A cell 145 or more positions behind the link's current position is
       missing. The largest tolerated differential delay becomes 143 cells,
       and 142 with the watchdog on.
     - merge model; ``+test=delay`` at 138 cells
   * - M5
     - While no usable link of a group has written the awaited position,
       skips and watchdog expiries move the cursor on without limit, until
       the position comparison wraps and an old cell is taken as new.
     - high
     - The cursor leaves a position only when a usable link of the group
       has written that position or a later one. A watchdog skip holds the
       link in LODS, and while no link of the group is usable the cursor
       is set again from the first link that becomes usable.
     - found by analysis, because positions in the merge model wrap at 8
       and its checks cannot tell an old cell from a new one; all links of
       a group lost and one link rejoining (planned)
   * - M6
     - A faster link writes the ICP cell that announces frame F+2 while the
       merge still reads frame F, so a table indexed only by the low IFSN
       bit loses the active set of frame F.
     - medium
     - The announced-set table holds four frames, indexed by IFSN modulo 4,
       and each entry keeps its IFSN.
     - found by analysis, because the merge model numbers only two frames;
       a change of the active set at the largest differential delay
       (planned)

Findings of the derivative's review
===================================

The chapter of the plan on the derivative ``ima_chip_long_delay`` was
reviewed against the requirements in one round. Area, outline, pads, the
differential-delay arithmetic and the latency were found sound. A further
point, that the sign-off has no allowance for spare cells, does not hold,
because the configuration's allowances take a written reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - Over 1.1 to 1.4 mm of wide Metal4 the wire's own delay is a few tens
       of ps, so a trunk segment costs nearly all its 0.25 ns in its buffer.
       Stations every 0.8 mm give 6 stages instead of 3, about 1.3 ns of
       trunk and 3.7 ns of insertion delay. The wider bands add about
       0.12 mm of leaf reach that the first estimate left out.
     - high
     - One strong stage a segment, an inverting station on each, two north
       taps, derived from the slow-corner Liberty and the trunk's wire with
       the derate, with the bands' trees in the budget (3.229 ns, 0.271 ns
       margin).
     - the budget in the specification's chapter on the derivative, before
       the first layout; ``make ld-clock-insertion`` at every clock pin in
       every mode at the slow corner, in the derivative's first full pass
   * - D2
     - About 40 spare scan flops with their clock and scan pins tied are
       registers that no chain reaches and no clock times, and a metal-only
       change that uses one must hook it onto a frozen tree and stays off
       the chains.
     - medium
     - The spare flops are on the chains and on the tree with their data
       input tied, and the groups stand behind a wrapper in the RTL, so
       every compared netlist holds them.
     - ``make ld-scan-shift`` through every chain; the floorplan check
       counting the spare flops and their reach; equiv and rtl of the
       derivative's sign-off with the spares in
   * - D3
     - March C− takes 10 x 2,048 cycles on a delay buffer and 10 x 256 on
       each 256-word macro, so all 12 macros run at once for one eighth of
       each port A element (one quarter in ``ima_chip``), and an average over
       the whole test understates the heaviest draw, most in the bands. This
       holds for releases 1.0 and 1.1 too.
     - high
     - The power virus takes its activity over a window in which all 12
       macros run, whose bounds the bench prints, and the same window is
       applied to releases 1.0 and 1.1 as an analysis of record.
     - IR per rail and the hot spots at that window for the derivative and
       for releases 1.0 and 1.1 (power virus record)
   * - D4
     - Release 1.1 is an ECO on release 1.0's database, so a setting changed
       in the shared flow scripts for the derivative would change the frozen
       design's scripts and its rebuilt database.
     - high
     - Release 1.0's flow scripts and constraints stay as they are. The
       derivative's layout changes are patches applied to a copy, as its RTL
       changes are, and the spare-cell stage is a script of its own.
     - clean rebuilds of releases 1.0 and 1.1 with finished DEFs
       byte-identical to the last recorded release run (full sign-off
       record)

Findings of the derivative's first pass
=======================================

The derivative's first full pass (commit c678020) failed LVS and left thin
margins and untested cases, each traced to its cause below. Each fix is
shown by the release run of release 2.0 or by the run that the last column
names (``runs/long_delay_release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The layout extraction of the 16.4 mm² GDS takes about 74 minutes and
       the sign-off stops it at 60, so LVS of the whole run fails by a
       time-out.
     - high
     - The configuration triples every time-out (``patience = 3``).
     - LVS in the whole sign-off of release 2.0
   * - L2
     - The framer's input registers capture the pins against the latency of
       the framer clock multiplexer's ``clk`` input in shift and BIST, which
       hung on a leaf of the lower channel's tap below its delay chain. The
       hold cells for it at the fast corner cost about 2.7 times their
       delay at the slow corner, out of the func budget of the same inputs
       (+0.036 ns setup, +0.077 ns hold). The delay chains ended on a
       ``sg13g2_buf_2`` that drove the whole tap or feeder net, the upper
       macro feeder at 0.7 ns of slew.
     - high
     - The multiplexer's ``clk`` input is fed from the tap driver's output
       above the chain, and every chain ends on its ``sg13g2_buf_16``.
       Feeding it from the trunk net above the tap driver was tried too. It
       gained 0.04 ns over the tap driver's output, and its load on the trunk
       delayed every later station and the macro feeders.
     - framer input slacks of every mode at both corners, beside release
       1.1's, in the release run
   * - L3
     - The power-virus window was the March's first element. The
       read-write elements' stretches of concurrent access (512 and 768
       cycles) were not analysed.
     - medium
     - The bench prints all five stretches and the probes check them.
       Power and drop over each stretch of all three levels show the first
       (up w0) to be the heaviest, since every macro writes in every cycle.
     - ``make power-stretches`` (power virus record); ir of the release run
   * - L4
     - Mutant 23 (saturation of LINK_STATUS bits 31:24) survives because no
       link but link 0 leads by 256 cells, and mutant 29 (a delay buffer's
       BIST read enable stuck at 1) because the kit's model returns the
       written word on a write-through.
     - medium
     - A late start of link 2 at 289 cells in ``lods``, and a model of the
       2048x64 macro around the kit's array that stops a run on a
       write-through, which the kit's datasheet defines as read and write
       enables together.
     - mutants of the release run (28 of 30)
   * - L5
     - A link 289 cells behind from the start of its group's life was never
       run.
     - medium
     - The late start of ``lods`` runs it. It stays out of the set with
       LODS as specified, but its lag reads 288 in part of the reads where
       the specification gives 289 or 290.
     - bench of the release run; ``make ld-late-start-exact`` fails, a
       listed miss
   * - L6
     - The kit's extra DRC rules were not run on the derivative.
     - medium
     - The full deck with its extra rules on the final GDS.
     - ``signoff run --only drc`` with ``extra_rules = true`` on the
       release GDS: PASS, 0 markers; every sign-off now runs the extra
       rules, PASS on the GDS of 213a9a4 (``runs/fill_rules.rst``)
   * - L7
     - Six spare scan flops stand under a via stack of the grid, where a
       metal-only change might not reach their pins.
     - medium
     - In the east strip no clear span takes the 16.8 µm flop, so it stands
       where the least of it lies under a stack. A trial route to every
       spare pin proves access, and the spare-cell list is a hand-off view.
     - ``make ld-spare-access`` in the own checks of the release run
   * - L8
     - The specification set an all-cell count of an early RTL (42,156)
       beside the derivative's logic-cell count, which itself held 520 of
       the 715 spare instances.
     - low
     - One counting rule for every level, by unit, with the cause of each
       unit's change over 2%.
     - ``scripts/cell_count.py`` (specification, cell count by unit)
   * - L9
     - The bench's twelve runs take 58 s of CPU against the 40 s aim.
     - low
     - None. The sign-off already runs the twelve runs side by side, and
       the figure is their sum of CPU time, which side-by-side runs do not
       lower. One simulation cannot hold two runs, since each needs its own
       reset and configuration.
     - listed open

Findings of simulation at the pins
==================================

Simulation at the chip's pins, against IMA 1.1 and the requirements, found
seven faults that release 1.1 and the derivative share. Each is mended at
its cause by a patch in ``eco/``, and each has a bench check that fails on
release 1.1's RTL as released and passes with the patch
(``runs/rtl_repairs.rst``). Counting the receive latency from the capture on
the framer bus, with other groups reading, found an eighth (P8), whose check is
the receive latency check (``runs/receive_latency.rst``). Simulation at the
pins then found three more (P9 to P11), and the layout of P8's repair missed
the clock insertion limit (P12). Both levels were laid out anew with each
round of repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - An ICP cell's link information changed without a new SCCI, when the
       announced set was latched at a frame start and when a state changed
       while the cell went out. A far end built to IMA 1.1 ignores the cell
       and never takes the link into its active set.
     - high
     - Each ICP cell takes its contents and SCCI at its first byte, and the
       SCCI steps by one exactly when the contents differ from the group's
       last ICP cell.
     - SCCI check of every ICP cell in every run; ``queue``
   * - P2
     - The ICP cell carried frame length code 3 and state codes of the
       chip's own, which an IMA 1.1 far end reads as M = 256 and aborts.
     - high
     - The codes of IMA 1.1 in the cell, the receive decoding and the
       status registers.
     - every run with a group
   * - P3
     - After every link of a group had been unusable, a link behind the
       positions already delivered gave the cursor its position, and its
       cells came out after later ones.
     - high
     - After the first synchronization the cursor keeps its position for a
       link behind it but not far behind, and skips that link there.
     - ``links``
   * - P4
     - A link removed and added again within a frame stayed in the latched
       announced sets and got user cells before any ICP cell announced it.
     - high
     - A link leaves both latched sets of its group when its enable is
       cleared or its group changes.
     - ``registers``
   * - P5
     - At eight groups the static transmit shares held a busy group to 2
       slots (491 cells per 100,000 cycles in the workload), and a receive
       reservation of 1 slot let a group lose every second cell beside a
       group that was not read.
     - high
     - Both cell buffers share their slots under reservations that do not
       depend on ``NUM_GROUPS``.
     - ``make groups``, ``make ld-groups``
   * - P6
     - The port B collars' bus copies had no reset, so a ``utp_clk`` that
       starts after ``rst_n`` could write a buffered cell through the BIST
       port.
     - high
     - Every collar's bus copy is reset by ``rst_n``, the port B collars
       through a synchronizer of their own on the port B clock.
     - ``make power-up``, ``make ld-power-up``
   * - P7
     - The UTOPIA interface reset cleared counter events before the counter
       engine took them.
     - medium
     - The event registers are under the functional reset, and cells taken
       and short cells cross as toggles that the interface reset leaves
       alone.
     - ``resets``
   * - P8
     - The receive latency was counted from the core's copy of the framer
       input register, one edge after the capture on the bus, and a read
       granted to another group as the last word became ready held that word
       back two cycles: 13 cycles with a second group reading and 15 with
       four groups, against 11.
     - high
     - The read of a word being cut through is requested as its write is
       presented and is granted ahead of the round robin. Release 1.0 keeps
       the miss.
     - ``make latency``, ``make ld-latency``
   * - P9
     - With more than two groups built, a cell sent to a group whose poll
       answered ``utp_tx_clav`` = 1 was refused when another group's cell
       started at the polling edge or the edge before, or took the last
       shared slot before it.
     - high
     - A high answer records a claim that the group's next start consumes,
       the free slots cover every reservation and claim, and the answer
       counts the starts still on their way to the cell buffer.
     - ``tx_clav`` at eight groups (``make groups``, ``make ld-groups``)
   * - P10
     - After every link of a group was unusable, a far end that started again
       thousands of positions behind was walked to position by position, and
       its cells were overwritten meanwhile.
     - high
     - The cursor keeps its position only for a link no further behind than
       the far bound of LOCATE.
     - ``restart`` at eight groups
   * - P11
     - A transmit link four positions behind another of its group lost a
       position, and its later cells went out one position early.
     - high
     - A position is assigned only when every link of the group has room for
       it, and a link that asks meanwhile sends an idle cell.
     - ``tx_lag`` at eight groups
   * - P12
     - Release 1.1's layout with P8's repair reached 3.506 ns of ``clk``
       insertion behind the south tap, whose delay chain ended on a
       ``sg13g2_buf_2``.
     - medium
     - A stage after the tree ends every chain on its strong cells and evens
       the taps again at a target of at most 3.3 ns.
     - ``make clock-insertion``
   * - P13
     - After a group was disabled, its links still sent the positions
       assigned to them, and an ICP cell among them carried group state 15
       (not configured), which is never sent.
     - high
     - Enabled links of a group out of service send idle cells at once,
       their assigned positions are dropped and the user cells among them
       return their slots. An ICP cell that starts while its link's group is
       not configured goes as an idle cell.
     - ``disable`` at two and eight groups
   * - P14
     - With eight links whose cell boundaries lay apart, the cells already
       assigned to the links filled a group's cap in the transmit queue, and
       the receive rate fell to 845.6 cells per 100,000 cycles.
     - high
     - Beyond its reservation a group is capped by its cells still waiting
       for a position.
     - ``spread`` at two and eight groups
   * - P15
     - Release 1.0's GDS broke the kit's fill rules of Metal2 to Metal5
       (least width 1.0 um, least space 0.42 um): fill pieces clipped
       against the slanted corners of the sized wires came out notched,
       2,233 markers, and the sign-off, without the kit's extra rules,
       did not show them.
     - high
     - The fill script drops every piece that a width or space marker
       touches, at every level, and every level's sign-off runs the extra
       rules.
     - ``make kit-fill-rules``, ``make ld-kit-fill-rules``; the sign-off's
       drc with the extra rules, PASS at all three levels
       (``runs/fill_rules.rst``)
