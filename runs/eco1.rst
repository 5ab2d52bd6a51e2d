ECO of release 1.1
==================

Release 1.1 is release 1.0's routed database with a functional ECO. The RTL
and bench changes are the patches in ``eco/`` (``runs/rtl_fixes.rst``,
``runs/bench_faults.rst``), applied by ``make eco-src`` to a copy of the
sources. ``make eco`` then builds the ECO from release 1.0's finished
database, and ``signoff/ima_chip_eco1.toml`` judges it.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Step
     - Script
     - What it does
   * - synthesis
     - ``tools/synth.tcl``
     - the patched RTL with the release's script
   * - scan chains
     - ``eco/chain_order.tcl``, ``eco/scan_netlist.tcl``
     - the release's chain order and flop places, read from its stitched
       database, laid onto the new netlist; a dropped register leaves its
       chain; a new one takes the place of the release register of the
       longest common name and joins, among the chains within eight flops
       of the shortest, the one that passes nearest, after its nearest flop
   * - netlist take-over
     - ``tools/eco_netlist.tcl``, ``eco/eco.tcl``
     - registers pair by name, the changed fan-in cones come in, the cells
       that no longer serve go; the bond pads stand aside meanwhile
   * - dead gates
     - ``eco/eco.tcl``
     - gates whose outputs reach nothing are swept
   * - clock sinks
     - ``eco/eco.tcl``
     - a new register on a leaf of the clock tree that drives more than eight
       pins moves to the nearest leaf of the same tree with room
   * - fanout
     - ``eco/eco.tcl``
     - nets over the library's fanout of eight get buffer trees, every other
       net and every release cell held
   * - placement
     - ``eco/eco.tcl``
     - fill cells out, the release's cells locked, the new cells legalized
   * - routing
     - ``eco/eco.tcl``
     - incremental global route, the wires of every net of a new cell
       destroyed, detailed route, diodes where the new wires break the
       antenna rule
   * - timing
     - ``eco/eco_repair.tcl``
     - at the slow and then the fast corner, only where a scene misses the
       release's own margins (setup 0.3 ns, hold 0.05 ns); the release's
       cells keep their size and place
   * - fill, GDS
     - ``flow/finish.tcl``, ``flow/gds.py``, ``flow/fill.py``,
       ``eco/fill_rules.py``
     - the release's scripts, then the metal fill pieces that break the
       kit's fill rules dropped (a step of its own at fbea760, now part of
       ``flow/fill.py`` at every level)

The whole ECO, synthesis to GDS, takes about 3.7 minutes at 8 threads, and
repeats exactly at a fixed thread count.

Goals from the cones
--------------------

Before the ECO's layout ran, ``make eco-cones`` took the seven patches'
netlist onto release 1.0's database and stopped there: 779 cells come, 352
go and 1,543 nets change. The goals in ``signoff/ima_chip_eco1.toml`` follow
from those figures and were not changed after the run.

.. list-table::
   :header-rows: 1
   :widths: 22 28 25 25

   * - Figure
     - Goal
     - Bound
     - ECO (run 6 of ``runs/full_signoff.rst``)
   * - ``cells_added``
     - one repair buffer or diode a new cell
     - at most 1,558
     - 931
   * - ``cells_removed``
     - none beyond the cones, 5% for the sweep
     - at most 370
     - 352
   * - ``cells_moved``
     - no release cell moves
     - 0
     - 0
   * - ``cells_resized``
     - no release cell changes size
     - 0
     - 0
   * - ``nets_rerouted``
     - one rerouted neighbour a changed net
     - at most 3,086
     - 2,354

``[frozen]`` keeps pins, pin order, outline, placement and the clock tree.
Its exceptions are written by ``scripts/eco_frozen.py`` from the start and
final DEF: the 344 gates and 8 registers that the patched RTL no longer
uses, and the 47 registers that it adds to the clock tree. The script fails
if any release cell moved.

Trials
------

Seven trials on the way to the stage, each judged by ``signoff run --only``
on its layout, or by the floorplan check.

1. A one-line trial patch (not committed): 25 cells added, 18 removed, 116
   nets rerouted, no release cell moved, 3.6 minutes.
2. The patches of fixes 1, 2, 3 and 5. The new cones missed setup by
   2.345 ns at the slow corner (the receive assembly contexts,
   ``g_link[7].u_context.q[133]``). The repair closed it, but it upsized
   120 cells, 45 of them the release's, which the legalizer then moved by up
   to one row. The repair now holds the release's cells and sizes and buffers
   the new cones alone, and closes setup without moving a release cell.
3. The sign-off of that layout found 27 pins over the library's fanout of
   eight: clock leaves that had taken the new registers (up to 16 pins),
   nets of the new cones (up to 19) and one release buffer that the
   take-over had given more loads (17). A repair of every new net's slew
   and fanout then strung buffers along the shift-mode reset path, whose
   recovery went from +0.119 to -1.872 ns and stayed at -0.798 ns after the
   timing repair. The stage now moves new registers to leaves with room and
   buffers only the nets over the fanout limit. With the release's cells
   placed but unlocked, that repair also shifted two of them by 1 and 2 um,
   so they stay locked through every repair.
4. The kit's full deck, its extra rules included, on the GDS of trial 3
   (93 minutes at 4 processes): every rule but the fill rules of Metal2 to
   Metal5 passed, the slit and wide-metal rules of every metal layer and
   both top metals among them. The fill rules gave 2,242 markers (M2Fil.a1
   1,006, M2Fil.b 536, M3Fil.a1 358, M3Fil.b 162, M4Fil.a1 96, M4Fil.b 33,
   M5Fil.a1 32, M5Fil.b 19), all on pieces that the release's fill had
   clipped into notched shapes. ``eco/fill_rules.py`` drops every piece with
   a width, notch or space fault: 1,417 of 244,070 on Metal2, 2,040 in all.
5. The first release run of the ECO (``runs/full_signoff.rst``, run 5, at
   4eeed6a) signed it off, but ``scripts/check_floorplan.py --finished``
   failed on its chains of 1,460 to 1,484 flops, 1.6% apart against the
   check's 1%. Each new register had followed the release register of the
   longest common name, so 31 of the 47 went to chain 2, which had also lost
   the 8 dropped registers.
6. New registers given to the nearest of the chains within four flops of
   the shortest: chains of 1,462 to 1,467 flops, but the counters' and
   links' registers were spread over far chains, with scan hops of up to
   1,106 um. ``--only frozen,timing`` failed frozen: five release hold
   buffers on shift connections that new registers split were swept,
   outside the exceptions. Setup was +0.093 ns (func, slow), on the new
   cone of ``eco/20`` from ``u_spi.cfg_link_en[7]`` to
   ``u_link_ctrl.far_tx_state[21]``, where a new ``nand3b_1`` drives
   114 fF at a 1.56 ns slew: the repair had aimed at 0 ns and stopped at
   +0.020 ns in the flow's own view.
7. A window of eight flops: chains of 1,461 to 1,469 flops (0.5%), no new
   register more than 86 um from the place of its unit (192 um of hops in
   all), no release hold buffer swept. The repair aims at
   the release's own margin of 0.3 ns (``flow/eco_setup.tcl``), which every
   release path meets in the flow's view (+0.348 ns at the slow corner).
   ``--only frozen,timing``: frozen passes, setup +0.259 ns, hold
   +0.113 ns. This is the stage as committed.

The final ECO
-------------

Commit a1b303b, as built by the release run (run 6 of
``runs/full_signoff.rst``), whose DEF equals the development build's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Slow corner
     - Fast corner
   * - after the take-over and routing, worst setup
     - -1.554 ns (func, bist, bscan), 91 endpoints; shift +0.123 ns
     - +5.825 ns
   * - worst hold
     - +0.419 ns
     - +0.141 ns
   * - repair
     - 99 buffers inserted, 33 new cells resized (29 up, 4 down)
     - none needed
   * - after the repair, worst setup (flow's extraction)
     - func +0.273, bist +0.341, shift +0.274, bscan +0.447 ns
     - +5.825 ns

The worst path before the repair ended at
``u_core.u_link_ctrl.far_tx_state[21]``, through the new logic of
``eco/20``, and next at the receive assembly contexts
(``g_link[7].u_context.q[102]``) of ``eco/50``. The take-over moved 28 new
registers to clock leaves with room, and 42 nets over the fanout limit got
buffer trees. The repair ends with the warning that not every endpoint
reached the 0.3 ns margin: its last worst endpoint is the reset pin of the
release register ``u_tx_link.g_context[3].word_next_q[55]``, on the
release's reset tree, whose cells the repair holds. After routing the flow
reads +0.273 ns at worst, and sign-off +0.259 ns at worst
(``runs/full_signoff.rst``, run 6).

The kit's full deck on the ECO's GDS
------------------------------------

The sign-off leaves the kit's extra rules out at this size, so they were run
apart, in the background, on the ECO's GDS of the development build, with a
copy of the configuration under the build folder that sets
``extra_rules = true`` and its own ``--out``.

The final ECO (commit a1b303b): ``signoff run --only drc -j 4`` on its GDS,
whose DEF equals the one of the release run (run 6 of
``runs/full_signoff.rst``) byte for byte, gave PASS in 76 minutes (4,572 s).
The front-end, back-end, well and density decks and the six groups of extra
rules gave no marker but the 1,052 Pad.fR markers where a bond pad meets its
pad cell, which the sign-off notes and does not count:

.. list-table::
   :header-rows: 1

   * - group
     - rules (report categories)
     - markers
   * - front end (NWell, Activ, gate, implant, contact)
     - 179
     - 0
   * - metal, via, fill and slit rules of Metal1 to TopMetal2
     - 88
     - 0
   * - latch-up LU.a, LU.c, LU.c1, LU.d, LU.d1
     - 5
     - 0

The 20 um top-metal straps pass the slit and wide-metal rules (Slt.*) of
both top metals, so the grid script needs no change.

The first ECO (commit 4eeed6a, trial 4 and after it) ran the same rules in
two steps. On the GDS of trial 3 (93 minutes at 4 processes) every rule but
the fill rules of Metal2 to Metal5 passed; the fill rules gave the 2,242
markers of trial 4, which ``eco/fill_rules.py`` removed. On that ECO's final
GDS, a ``--only drc`` at two processes gave the extra rules to one flat run
of the whole maximal deck, which had not ended after two hours, so that run
was stopped and the six groups that the sign-off writes at four processes
were run on the same checked GDS with the sign-off's own command lines:
each gave 0 markers (metal, via, fill and slit rules 14 minutes, latch-up
11 to 29 minutes a group, front end 71 minutes).
