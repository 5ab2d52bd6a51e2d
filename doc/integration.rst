===============================
Ajaccio-IMA integration notes
===============================

Ajaccio-IMA is delivered as one flat chip, ``ima_chip``, in IHP SG13G2 with its
own pad ring, seal ring and fill. It is placed on the board as a packaged die
and has no block-level views to be instantiated in a larger design. The
function is given in the Ajaccio-IMA specification and the pins and registers
in the Ajaccio-IMA interface manual.

Views and where they are built
==============================

The views are built from a clean checkout by ``make`` with the installed tools
and the IHP SG13G2 PDK under ``PDK_ROOT``. Build products go to ``build/``,
which is not committed. ``NUM_GROUPS`` is passed to make and is 2 unless set.

.. list-table:: Views
   :header-rows: 1
   :widths: 30 22 48

   * - View
     - Target
     - Location
   * - synthesized netlist
     - ``make synth``
     - ``build/flow/synth/ima_chip.v``
   * - placed database and DEF
     - ``make place``
     - ``build/flow/place/place.odb`` and ``place.def``
   * - routed netlist, DEF and SPEF of release 1.0
     - ``make finish``
     - ``build/flow/finish/``, from the layout after routing, the ECO stage,
       fill cells and metal fill
   * - GDS of release 1.0 with seal ring and fill
     - ``make gds``
     - ``build/flow/gds/ima_chip.gds``
   * - the kit's main and extra rules on the metal fill of the whole die
     - ``make kit-fill-rules``, ``make ld-kit-fill-rules``
     - ``build/eco/kit_fill_rules.log`` of release 1.1 (``CHECK_DIR=build/flow``
       for release 1.0) and ``build/ld-checks/kit_fill_rules.log`` of the
       derivative: the markers of each rule, none on a good GDS. The fill
       script drops every piece that breaks the fill width or space rule
       at every level
   * - the kit's main and extra rules in windows of a GDS
     - ``make kit-drc-window AT="x,y ..."``
     - ``build/eco/kit_drc_window/``: the markers within each window,
       ``KIT_WINDOW`` um square (40 by default), with shapes cut open on a
       30 um margin around it that judge nothing
   * - patched sources of release 1.1
     - ``make eco-src``
     - ``build/eco/src/``: the RTL, bench and documents with the patches of
       ``eco/`` applied, and a design description that names them
   * - routed netlist, DEF, SPEF and GDS of release 1.1
     - ``make eco``
     - ``build/eco/finish/`` and ``build/eco/gds/ima_chip.gds``, laid out by
       release 1.0's stages in release 1.0's core and die. The scripts of the
       earlier metal ECO on release 1.0's finished database (``eco/*.tcl``,
       ``runs/eco1.rst``) stay in the tree and run at commit fbea760
   * - timing of every stage from the clock tree on
     - ``make stage-timing``
     - ``build/flow/<stage>/timing_<mode>_<corner>.log``, one session for
       each mode and corner
   * - clock insertion delay
     - ``make clock-insertion``
     - ``build/eco/finish/clock_insertion_<corner>.log``, of release 1.1
       (``CHECK_DIR=build/flow`` for release 1.0, as for the other own
       checks)
   * - hand-off views
     - ``make views``
     - ``build/views/``, from release 1.1's finished database: GDS, abstract
       LEF, netlist, SPEF at the slow and fast corners, a Liberty model of
       every mode at both corners, and the constraints of every mode as
       written by the timer
   * - hand-off views of the derivative
     - ``make ld-views``
     - ``build/ld-checks/views/``, from the derivative's finished database
       and its sign-off's drop analysis: the same views as above, and the
       pin list (compared with ``runs/ima_chip_pins.csv`` in order, pads
       and cells), the BSDL file, the drop analysis' voltage tables of both
       rails with the worst of each floorplan area (``ir/hot_spots.txt``),
       and the spare-cell list ``ima_chip_long_delay_spares.csv`` (group,
       instance, master, place, orientation and the tie of each input),
       which a metal-only change reads
   * - picture of the placed layout
     - ``make picture``
     - ``runs/ima_chip_placed.png``
   * - constraints by mode
     - 
     - ``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc`` and
       ``bscan.sdc``, which source the common clock and port files

``make ci`` runs the landing checks on the stitched global placement. These are
the constraint and placement checks in all four modes, the floorplan check, the
equivalence check and the early sign-off run.

The layout stages run in the order floorplan, pads, macros, scan swap, power
grid, global placement, scan stitch, clock trunk, placement, clock tree, clock
repair, global route, detailed route, ECO set-up, fast-corner ECO, ECO,
fast-corner hold ECO and finish, each on the database of the one before. Each stage has a make target
of the same name and is rebuilt only when its inputs change. Every timing
session loads one corner, the slow one unless the stage is a fast-corner
ECO, because the timer gave the slow scenes about 1 ns too little clock
latency behind the clock multiplexers with both corners loaded.

The views of release 1.1 are those that ``make signoff-eco``, the second
half of ``make signoff``, writes from release 1.1's finished database
(``runs/full_signoff.rst``, run 8); those of release 1.0 came from its own
run on 1199be7 (run 4). The GDS is the sign-off's own, with pad ring, bond
pads, seal ring and fill. The LEF is the abstract for package and board
views, the netlist serves gate-level simulation and formal checks, the SPEF
of each corner serves timing with the netlist, and the SDC of each mode
gives the constraints as the timer read them. Each Liberty model is written
in a session of its own mode and corner, so the fast model carries the fast
corner's delays (on release 1.0, clock to ``utp_rx_soc`` 2.02 ns fast and
4.90 ns slow).

The Liberty models time the chip from its pins with the pad cells included,
so they serve board-level timing. They are written from the same extracted
parasitics as the SPEF and carry the clock tree's delays.

Supplies and pads
=================

Each of the 92 pad cells has a 70 µm bond pad on its outer pin, in the ring
between the pads and the seal ring. ``runs/ima_chip_pins.csv``, written from
the final DEF, gives each pad's signal, cell, place and bond pad centre, in
the order of the ring.

The ring has 92 pads. VDD is the core supply (1.2 V, 1.08 V at the slow corner)
and IOVDD the pad supply (3.3 V, 3.0 V at the slow corner). The six VDD and six
VSS core pads, spread over all four edges, are the only feed of the core ring.
Each edge also has one IOVDD and one IOVSS pad. The gaps between the pads are
filled with I/O fillers.

Each core supply pad feeds the core ring through straps of its own straight in
front of it. The pad ring's VDD and VSS rails still join the pads, but the drop
analysis gives them no current, so every core supply pad must be bonded and
connected on the board. The static drop was analysed with each rail fed at one ideal point per
pad, the middle of the pad's feed bar, as listed below. Package and bond wire
resistance are not included, so the package and board drop comes on top of
the die's own, which the Ajaccio-IMA specification gives in its section Power
grid.

.. list-table:: Core feed points of the drop analysis (µm, die origin)
   :header-rows: 1
   :widths: 20 10 20 15 15

   * - Pad
     - Rail
     - Layer
     - x
     - y
   * - ``u_pad_vdd_e0``
     - VDD
     - TopMetal2
     - 2421.0
     - 931.0
   * - ``u_pad_vdd_e1``
     - VDD
     - TopMetal2
     - 2421.0
     - 3256.0
   * - ``u_pad_vdd_n0``
     - VDD
     - TopMetal2
     - 518.0
     - 4021.0
   * - ``u_pad_vdd_s0``
     - VDD
     - TopMetal2
     - 739.0
     - 289.0
   * - ``u_pad_vdd_w0``
     - VDD
     - TopMetal2
     - 289.0
     - 1071.0
   * - ``u_pad_vdd_w1``
     - VDD
     - TopMetal2
     - 289.0
     - 3331.0
   * - ``u_pad_vss_e0``
     - VSS
     - TopMetal2
     - 2401.0
     - 387.1
   * - ``u_pad_vss_e1``
     - VSS
     - TopMetal2
     - 2401.0
     - 3914.1
   * - ``u_pad_vss_n0``
     - VSS
     - TopMetal1
     - 2189.7
     - 4001.0
   * - ``u_pad_vss_s0``
     - VSS
     - TopMetal1
     - 1963.0
     - 309.0
   * - ``u_pad_vss_w0``
     - VSS
     - TopMetal2
     - 309.0
     - 397.1
   * - ``u_pad_vss_w1``
     - VSS
     - TopMetal2
     - 309.0
     - 3908.6

Power and static drop
---------------------

The heaviest draw is the production tester's concurrent at-speed BIST of all
twelve macros (mode ``bist``). At the slow corner the sign-off's power
analysis of the release layout gives 103.9 mW for that workload, 48.8 mW of
it in the macros, 13.9 mW in the clock network and 23.1 mW in the pads, with
100% of 235,051 pins annotated from the gate simulation. The static drop at
that power, fed at the points above, is 2.25 mV on VDD (0.21%) and 2.44 mV on
VSS (0.23%), against the specification's 1.6% per rail. The worst cells lie
in the west strip beside the delay buffers, at the middle of the west edge
between its supply pads. ``runs/power_virus.rst`` gives the worst drop of
each area, the maps of both rails and the work on the grid and the tree.
The pads' own current and the package are not in these figures.

Outputs and board load
----------------------

Every output and tri-state pad is a 16 mA pad and is timed into the
specification's 10 pF board load. The twelve tri-state pads (``utp_rx_data``,
``utp_rx_soc``, ``utp_rx_clav``, ``utp_tx_clav`` and ``tdo``) see 10.25 pF
with their own pad pin, just beyond the kit's delay tables, and their
clock-to-out into 10 pF at the slow corner is given in
``runs/tristate_pads.rst``.

.. list-table:: Pad count
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - Edge
     - Signal pads
     - VDD
     - VSS
     - IOVDD
     - IOVSS
   * - west
     - 26
     - 2
     - 2
     - 1
     - 1
   * - east
     - 33
     - 2
     - 2
     - 1
     - 1
   * - north
     - 4
     - 1
     - 1
     - 1
     - 1
   * - south
     - 9
     - 1
     - 1
     - 1
     - 1

The pad order below is the one that the pad placement stage uses. It keeps the
edges of the four-link predecessor, which lets boards carry over.

.. list-table:: Pad order
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pads in order
   * - west, south to north
     - VSS, ``fr_rx_data[7:3]``, VDD, ``fr_rx_data[2:0]``,
       ``fr_rx_link[2:0]``, IOVDD, ``fr_rx_valid``, ``fr_rx_alarm``,
       ``fr_clk``, ``fr_tx_req``, ``fr_tx_link[2:0]``, IOVSS,
       ``fr_tx_data[7:4]``, VDD, ``fr_tx_data[3:0]``, VSS
   * - east, south to north
     - VSS, ``utp_rx_data[7:3]``, VDD, ``utp_rx_data[2:0]``,
       ``utp_rx_soc``, ``utp_rx_clav``, IOVDD, ``utp_rx_enb_n``,
       ``utp_rx_addr[4:0]``, ``utp_clk``, ``utp_tx_data[7:0]``, IOVSS,
       ``utp_tx_soc``, ``utp_tx_enb_n``, VDD, ``utp_tx_addr[4:0]``,
       ``utp_tx_clav``, VSS
   * - north, west to east
     - VDD, ``spi_sck``, IOVDD, ``spi_cs_n``, ``spi_mosi``, IOVSS,
       ``spi_miso``, VSS
   * - south, west to east
     - ``tck``, ``tms``, VDD, ``tdi``, ``tdo``, ``trst_n``, ``clk``,
       ``rst_n``, IOVDD, ``test_mode``, VSS, ``scan_en``, IOVSS

Buses are listed from the higher bit. The outputs are 16 mA pads sized for a 10
pF board load.

Clocks at the pins
==================

``clk`` (100 MHz), ``utp_clk`` (50 MHz) and ``tck`` (10 MHz) are inputs and are
asynchronous to each other. ``clk`` must run whenever ``rst_n`` is pulsed, and
``utp_clk`` must run for the UTOPIA side to leave reset. ``fr_clk`` is an
output, ``clk`` divided by two, and the framer must time the whole framer bus
from it. ``fr_clk`` stops low while the chip is in reset and carries ``clk`` in
test mode and during a BIST run. The framer must therefore accept a stopped or
fast clock while the chip is not in functional use.

The framer bus is timed against ``fr_clk`` at its pin, which follows the
rising edge of ``clk`` at its pin by at most 9.0 ns at the slow corner. The
chip takes framer inputs up to 10 ns after that edge, and its framer outputs
change no earlier than the edge, as the interface manual gives.

Reset sequence
==============

At power-up, hold ``rst_n`` low for at least 40 ns with ``clk`` running (two
``utp_clk`` cycles, so that every domain sees a clock edge in the pulse) and
drive ``trst_n`` low for at least one ``tck`` cycle. The release is
synchronized in each domain: the ``clk`` domain runs from the second ``clk``
edge after ``rst_n`` rises, ``fr_clk`` starts in the cycle after that, the
framer bus takes bytes and requests from the third ``fr_clk`` edge, and the
UTOPIA side from the second ``utp_clk`` edge. The SPI port accepts a frame
from 50 ns after the release. The counters read as ready (STATUS bit 0)
256 ``clk`` cycles after the release, once their clear sweep has ended. The
configuration registers come up at their reset values after ``rst_n`` and
after every BIST run, so the configuration is written after both. The
Ajaccio-IMA specification gives the reset domains in its section Resets.

Board connections
=================

``test_mode`` and ``scan_en`` must be held low in functional use. ``trst_n``
must be driven low at power-up or held low when the TAP is not used, so that
the TAP starts in Test-Logic-Reset. ``spi_miso`` is driven at all times (0
while ``spi_cs_n`` is high) and needs a MISO line of its own or an external
buffer when several slaves share the bus. ``utp_rx_clav``, ``utp_tx_clav``,
``utp_rx_data`` and ``utp_rx_soc`` are released whenever the chip is not polled
or selected, and a weak pull-down on each Clav line makes a poll that no PHY
answers read as no cell. The board must keep other PHY devices on the UTOPIA
bus outside the chip's PHY addresses.

Test modes
==========

.. list-table:: Tester set-up
   :header-rows: 1
   :widths: 18 82

   * - Mode
     - Set-up
   * - scan
     - ``test_mode`` = 1, ``clk`` at up to 25 MHz, ``scan_en`` high to shift.
       Eight chains enter on ``utp_tx_data[7:0]`` and leave on
       ``utp_rx_data[7:0]``; they hold 1,460 to 1,461 flops in release 1.0
       and 1,461 to 1,469 in release 1.1, whose new registers join the
       nearest of the chains within eight flops of the shortest. ``rst_n`` reaches the registers directly, past
       the reset synchronizers. The TAP must be held in reset with
       ``trst_n`` low.
   * - memory BIST
     - ``test_mode`` = 0, ``clk`` at 100 MHz, TAP instruction MBIST. The
       result is shifted out of the 13-bit status register or read in STATUS
       afterwards.
   * - boundary scan
     - ``test_mode`` = 0, ``scan_en`` = 0, TAP instructions SAMPLE/PRELOAD
       then EXTEST, with the cells of the BSDL file.

Boundary-scan description
-------------------------

``doc/ima_chip.bsdl`` describes the TAP and the boundary-scan register of
``ima_chip`` in the BSDL of IEEE Std 1149.1-2001 for board test tools. It
gives the ports, the TAP pins, the instruction codes and capture value, the
IDCODE, the register of each instruction and the 76 cells with their types,
functions, safe values and the control cell of each tri-state output. MBIST is
listed as a private instruction. ``make bsdl`` writes the file from the JTAG
section of the interface manual and from ``runs/ima_chip_pins.csv``. The test
command fails when the committed file differs from that output, when it
disagrees with the boundary-scan register and TAP of the RTL, or when the BSDL
checker of UrJTAG rejects it. The bscan run of the chip bench reads its cells
from the file at run time.

The pin numbers of the file are the pad positions of the pin list, counted
from 0 in the order given there. A package's own pin numbers must be put in
a pin map of their own. ``test_mode`` and ``scan_en`` are declared as
compliance-enable pins and must be held low during board test, and ``trst_n``
must be high. Note that the cells of ``clk`` and ``utp_clk`` only observe, so a
running clock reaches the core under EXTEST, where the core stays in reset until
the ``rst_n`` cell is preloaded with 1.

Open items
==========

Release 1.1 is not signed off. Its whole sign-off of run 16 (d0aa0c3,
``runs/full_signoff.rst``) passes every check but electrical, whose one row
stands in ``signoff/pending`` with its figure, as it does for release 1.0:

- the twelve tri-state pads (``utp_rx_data``, ``utp_rx_soc``,
  ``utp_rx_clav``, ``utp_tx_clav`` and ``tdo``) see 10.25 pF, the 10 pF board
  load and their own pin, while the kit characterizes its tri-state pads up
  to 10 pF. Their clock-to-out into 10 pF at the slow corner on release 1.1's
  layout is 7.64 to 9.30 ns after ``utp_clk`` (limit 12 ns) and 8.69 to 9.03 ns after
  ``tck`` falls (run 16, ``make tristate-load``).

Release 1.1 fixes the weaknesses that release 1.0 listed here: boundary
scan from a random start state (a fault of the bench, no pad is driven in
reset), a link taken out of its group, the short-cell count, a stuff event
with a bad IFSN or offset and the aligned set at exactly MAX_DELAY
(``runs/rtl_fixes.rst``). Known weaknesses of release 1.1, none of which
the sign-off reports:

- Mutants 5, 7, 91 and 96 of release 1.0's draw (5, 8, 91 and 96 of
  release 1.1's) survive. Each is shown not equivalent at its block's
  ports, and the chip-level proofs give no answer, because the macros are
  compared at their pins and each mutant moves a macro read in time. With
  5, 7 and 96 every pin of the chip changes alike in every run. With 91 a
  user cell on line 7 leaves one cell later in ``bist_stopped``, which no
  check written from the specification can see (``runs/bench_faults.rst``).
  In run 8's draw on the repaired RTL the same four survive as 5, 8, 91 and
  94, and two more: 108, the ICP reference link compare in
  ``ima_link_ctrl`` stuck at 1, and 109, the scheduler's test of a link
  leaving its group stuck at 1 (28 of 30 and 16 of 20 caught, above the
  goals). No better test was written for 108 and 109. Run 9's draw on the RTL
  with the urgent read leaves 4, 8, 91, 93, 95 and 109 (28 of 30, 16 of 20),
  and run 10's on the RTL with the three later repairs leaves the same.
  Survivor 93, the urgent flag stuck at 0, changes only the receive latency,
  and the latency check fails on it (12 cycles beside a second group, 15 with
  eight groups built). Run 16's draw on the RTL with ``eco/71`` to
  ``eco/73`` leaves 0, 5, 9, 91, 93, 95, 104 and 109 (27 of 30, 15 of 20).
  Survivors 0 and 104 are the transmit queue's slot compares in
  ``free_valid`` and ``free_owned`` stuck at 0, one slot never marked free
  or never taken off its group's count. Under the cap on waiting cells no
  sign-off run uses the highest slots, and the ``queue`` run sees a lost
  slot only once about 20 are lost. The bench's run ``fill`` (``make
  groups`` and ``make groups-two``, outside the sign-off's twelve) fills
  all 36 slots and reads 53 cells or fewer with either survivor applied to
  slot 35 or 30 in a copy of the sources. The sign-off's draw does not run
  it, so both still count as survivors there.
- The LIF exit after two disagreeing ICP cells in ``ima_rx_assembly`` is no
  longer reached by any run, since only the stuff fault that ``eco/50``
  removes led there.
- The bench's twelve runs take 127 s in all in release 1.1's sign-off of
  run 16 and 188 s in the derivative's, beside the own checks, against the
  aim of 40 s. The repairs' checks add about a
  million cycles, most of them for the re-added link in ``registers``.
- Two timing exceptions reach more than their written reasons name
  (``runs/exceptions.rst``). In release 1.0's shift mode, the false path
  from ``tck`` to ``clk`` (``constraints/common.sdc``) reaches 9,186 reset
  pins through the consensus term beside the ``rst_n`` cell's extest
  multiplexer. Whether synthesis writes that term changes with the netlist:
  release 1.1's and the derivative's netlists of run 16 have it, and the
  path reaches 10,367 and 10,471 endpoints in their shift modes (45,172 and
  45,800 excepted endpoints in all, ``make exception-endpoints`` and ``make
  ld-exception-endpoints``).
  The UTOPIA crossing bounds reach BIST collar, queue and interface
  registers as well as the synchronizers. The constraints are release
  1.0's, unchanged in release 1.1.
- A stuff cell repeats its own link's ICP cell, SCCI included. When another
  link of the group takes an ICP cell with new contents between the two, the
  stuff cell carries the older SCCI. The bench checks each stuff cell against
  its link's ICP cell, but no run brings a change into that gap.
- A link whose state drops stays reported Tx active in the ICP cells while it
  is in the set latched for the frame going out, until the next frame's
  latch, as the scheduler still gives it that frame's positions.
- A link removed in the few cycles in which the scheduler assigns a position
  still gets that position.
- Received group state codes 10 to 14, which IMA 1.1 reserves, count as a far
  end that has started.
- The bench's run ``tx_clav`` meets the refused cell of a claimed group in
  6 of its 18 directed rounds on the RTL before the claims, because the mover
  sometimes frees a slot during a round, and most of its 41 lost cells come
  from the random part. On the repaired RTL the directed rounds find group 3
  without room. The take-over of a cut cell's slot is checked only where a
  group cuts its own short cell: 12 rounds in which that start, with the
  buffer at its limit, must be committed. A start that cuts another group's
  cell is reached by the random part alone.
- The bench's run ``tx_lag`` brings a link about four and a half positions
  ahead, just past the four positions a link can hold. A change of the
  framer's request timing can move it under that, where the RTL before the
  assignment repair passes too. The run's lead check guards the repaired
  side only.
- In the bench's run ``restart`` the receiving group never gets far-end
  states, so it stays in start-up and announces no active set, and the merge
  reads every usable link. The far end comes back 923 positions behind, past
  the bounds of both levels but not thousands behind.
- A poll answered at the edge where a cell takes over another cell's slot, or
  where slots are freed, can read ``utp_tx_clav`` = 0 for that one edge
  although a cell would fit, because the answer counts the take-over as a new
  slot to keep its path short.
- The bench's run ``disable`` reaches a queued ICP cell only through its
  lagging link 1, and a one-link group meets the ICP cell already handed to
  its engine only at a distance of two cells. A link moved into a disabled
  group and a disable together with a link removal are not run. The run
  bounds the discarded cells per group, not per link, and its rule for the
  carried cells lost is derived from the positions, not given by the
  specification. It takes 80 to 150 s of CPU.
- The bench's run ``removal`` meets a removed link's ICP cell only where its
  position is already assigned at the LINK_CFG write, at a distance of two
  cells on links with empty queues and further on its slow link, and a stuff
  cell after a removal only in its first round. A link moved into another
  group with its enable set, a removal that names a group not configured and
  a removal together with a group disable are not run. It judges each
  group's ICP contents as one consistent sequence, not against predicted
  values, and leaves out the cells in flight at the write that enables the
  link again.
- After every link of a group was unusable, a far end that starts again
  behind the positions already delivered, but not far behind them in the
  sense of the specification's Merge, cannot be told from a late link. The
  merge keeps its position, and the cells that the far end sends up to that
  position are skipped.
- The bench's check of the counters across the UTOPIA interface reset covers
  the cells moved and sent (kinds 2 and 3). Cells taken and short cells
  (kinds 1 and 8) are printed and not checked, because the pins do not tell
  whether a cell cut by the pulse counts. The power-up value of a port B
  collar that the ``bist`` run needs is forced into the collar by its path,
  since two-state simulation starts every register at zero.
- The bench's run ``rate`` at eight groups passes on release 1.1 as first
  released as well, so the failing check of the transmit shares is the
  workload built at eight groups (``make groups``).
- The receive latency of one cycle's delay at most behind another group's
  read rests on the urgent read's argument (see the specification's Merge)
  and on the latency check's 480 cells with load at each level. No proof of
  it was run. Release 1.0, without the urgent read, takes 13 cycles beside a
  second group and 15 with four groups at eight built, against 11
  (``signoff/pending``).

The derivative ``ima_chip_long_delay`` leaves these open after its whole
sign-off of run 16 (d0aa0c3), which passes every check but electrical
(``runs/full_signoff.rst``; release 2.0 in ``runs/long_delay_release.rst``):

- The tri-state pads' load, as in both releases (``signoff/pending``).
- A link that lies 289 whole cells behind from the start of its group's life
  stays out of the set with LODS as specified, but its lag reads 288 in 14 of
  24 reads, where the specification gives 289 or 290. With 43 bytes or more
  on top of the 289 cells every read gives 289 or 290. The ``lods`` run
  judges the lag within one cell below and two above, as every delay that the
  bench reads, and ``make ld-late-start-exact`` holds it to the
  specification and fails.
- The bench's twelve runs take 188 s in all in run 16, beside the own
  checks on a shared machine, against the aim of 40 s.
  The sign-off already runs them side by side, and the figure is their sum,
  so only shorter runs would lower it. The ``delay`` and ``rejoin`` runs must
  hold 272 to 289 cells of delay, and every cell waits about 92,000 or 61,000
  cycles for the late link (``tb/README.rst``).
- Run 16's draw leaves eight (0, 5, 9, 91, 93, 95, 104 and 109). Survivor
  93, the urgent flag stuck at 0, fails the latency check, and the bench's
  ``fill`` run catches 0 and 104, the transmit queue's slot compares in
  ``free_valid`` and ``free_owned`` stuck at 0. No better test was written for the others.
- The write-through check at the macro pins covers the eight 2048x64 delay
  buffers only. The transmit queue, the two cell buffers and the counter bank
  keep the kit's models, and the check is not judged in the ``bscan`` run,
  where extest drives the core's clock and reset from the boundary register.
- The spare groups are 1.5% of the logic cells, above the plan's 1%, because
  the placed groups keep their reach inside 300 µm with some margin only
  from 60 groups on. The scan flops of the six groups in the east strip stand
  4.55 µm under the VSS via stack there, since no clear span of that strip
  takes them; the trial route reaches their pins.

The run records in ``runs/`` give the figures of each layout run.
