Release 2.0: ima_chip_long_delay
================================

Release 2.0 is the derivative ``ima_chip_long_delay`` at commit 2a4d742,
signed off in one ``make -j2 signoff FLOW_THREADS=8 SIGNOFF_THREADS=7
LD_SIGNOFF_FLAGS=--record`` in a clean clone of 2a4d742 beside the checkout
(so that the lock was compared), with an empty build folder. The run built
release 1.0 to its GDS, the ECO of release 1.1 from it and the derivative,
and ran the whole sign-off, the own checks and the floorplan check of each
level. The releases signed off one after the other, beside the derivative,
because three whole sign-offs at once would not fit in the 47 GB of the
machine. The derivative was recorded into ``runs/signoff.csv``.

Verdicts
--------

::

    SIGNOFF OPEN ima_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN ima_chip_long_delay (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN ima_chip_eco1 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

The one open row at every level is the tri-state pads' load of
``signoff/pending`` (10.25 pF against the kit's tables, which end at 10 pF).
LVS of the derivative passed in the whole run with the tripled time-out, in
103 minutes, of which the layout extraction took most: 398,409 instances,
69,339 nets and 72 ports compared, with no open, short, port or device
fault. Its DRC ran the kit's main rules and density in 88 minutes and found
0 markers.

Own checks of the derivative
----------------------------

Every own check passed (``make ld-own-checks``, exit 0), and so did the
floorplan check on the finished layout:

- clock insertion of ``clk``: 1.688 to 3.064 ns at every clock pin in every
  mode at the slow corner;
- the endpoints under each timing exception, scan shift through all eight
  chains, the BIST escape on the RTL and on the final netlist, four-state
  reset on the RTL and on the final netlist, boundary scan from random start
  states on the RTL and on the final netlist;
- receive latency 10 cycles;
- the pin list, equal to ``runs/ima_chip_pins.csv`` in edge, position,
  signal, pad, cell, orientation and bond-pad offset (92 pads);
- the hand-off views, 23 files (below);
- tri-state clock-to-out into 10 pF at the slow corner: 7.57 to 9.00 ns
  after ``utp_clk`` (limit 12 ns), 8.26 ns after ``tck`` falls for ``tdo``,
  8.45 to 8.56 ns after ``tck`` falls in extest;
- the drop analysis' feed points on the layout's own core supply feeds;
- the bench's probe build: all 2,048 addresses of every delay buffer under
  BIST, the five stretches of concurrent access at their printed bounds, and
  the stuck bit at address 1,500 of delay buffer 5 caught in fail bit 5;
- the trial route to every spare pin: 1,950 signal pins with an access
  point, 520 trial nets over 1,495 pins routed with no net left without wire
  and no routing violation;
- the floorplan check: 54.9% utilization, chains of 1,485 to 1,486 flops,
  65 spare groups of 715 cells with their 65 flops on the chains, and every
  standard cell within 290.3 µm of a group.

Wall time and memory
--------------------

The run took 2 hours 35 minutes of wall time (21:01 to 23:37, exit 0).
Both layouts were at their GDS after 7 minutes; the derivative's sign-off
then took about 1 hour 45 minutes (LVS 103 minutes with the layout
extraction, DRC 88), its own checks 17 minutes, and release 1.0's sign-off
and own checks ran beside it, followed by the ECO and release 1.1's
sign-off and own checks. The largest process (the derivative's sign-off)
reached 20.6 GB, and the machine's used memory, sampled every 15 s, reached
48.2 GB of 48.3 GB once, at 21:37, while both levels built their gate-level
and mutant simulations; nothing was killed. From 21:43 a guard outside the
run would have held the newest compiler or simulator process above 45 GB,
and it never had to act. A first attempt of the same run at 20:32 stopped
after 26 minutes when the disk filled with the development builds, and was
started again from an empty build folder once they were cleared.

Releases 1.0 and 1.1 unchanged
------------------------------

The releases' netlists and finished DEFs are byte-identical to those of
run 6 (``runs/full_signoff.rst``):

::

    level  file                     MD5                               SHA-256
    1.0    synthesized netlist      c8ef36482649aec94f7b78ced9d48122  5fd127adea18018502b93e20d44959e35ade87690065b89fb12770b1a98e7f2b
    1.0    finished netlist         2d6638fd36a7852ecd63a6add0bf4f4c  8a38eb56f233ce528b50331b9b7ce086757d2ea07ec96ee6930a04dc553584fb
    1.0    finished DEF             b076f3f133176c36a854f267985f74a5  99b3d76a3357e6e04474aabaed1a061c4fb6155d0054294d9c8e41152e16b93d
    1.1    synthesized netlist      c5629938c1e3812e957019161b014d34  6284acfbab37e1e761468545670a171405872fcaf451804070761c1d640ad9d3
    1.1    finished netlist         822de5a2a08ce5c5406167741957b5a9  e0837436c44416a8b5e6738c72a5d7350acc255d3e84198fb9c9c6827d1e3eff
    1.1    finished DEF             8222df510b145afc3e2310c41d699c87  30b6d2df6452b30185347897be51fcbea731814702a6ed299e2a47d3ea942bd7
    2.0    synthesized netlist      1fc64f1c473fd71220dd3c4df995fe21  1f6dc028b157f76cccccfa7c94a4f141ea5294ce409736b0e81f35a025f66013
    2.0    finished netlist         84ed050d230a99c5626e0fd046f2f945  e1346957f939b686049fb32181752306d9756839e3ae86960625603a5c3fa129
    2.0    finished DEF             d34fb42340a96146bb3192c77cbab9f0  4d79453c0713d561fb02276fcc4500861d36ac577ed09ad405321ae1c1038934

The configurations of both releases are unchanged, and the run compared
their figures with ``runs/signoff.csv`` without recording, so ``record``
passes for both where run 6, which recorded, had it not applicable.

Release 1.0's figures are those of run 6: setup +0.208 ns, hold +0.115 ns,
IR 0.226% at 103.9 mW, 917 cells per 100,000 cycles, 28 of 30 and 17 of 20
mutants. Release 1.1's are those of run 6 too: setup +0.259 ns (shift recovery),
register setup +0.394 ns, hold +0.113 ns, IR 0.226% at 104.1 mW, 914 cells
per 100,000 cycles, 28 of 30 and 18 of 20 mutants, and its own checks and
floorplan check (56.6%, chains of 1,461 to 1,469 flops) pass.

Figures of the derivative
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - logic cells (synthesis' rule)
     - 39,762 (39,242 and 520 spare-group cells), 715 spare-group
       instances in 65 groups; 39,774 in the sign-off's count
   * - die, against the goal
     - 3,070 x 5,330 µm, 16,363,100 µm² (goal at most 16,400,000 µm²)
   * - core
     - 2,260.32 x 4,520.88 µm
   * - utilization
     - 52% at the floorplan, 52.7% placed, 54.9% finished
   * - global route, router
     - 6 overflow tracks in the final congestion report; 0 violations
       after detailed routing
   * - worst setup, slow corner
     - func +0.630 ns, bist +0.594 ns, bscan +0.429 ns, shift +1.441 ns
   * - worst hold, fast corner
     - +0.111 ns in every mode
   * - clock insertion of ``clk``, slow corner
     - 1.688 to 3.064 ns at every clock pin in every mode (limit 3.5 ns),
       at 11,314 pins in func and bscan, 11,869 in bist and 11,896 in shift
   * - clock insertion of ``fr_clk_int``, slow corner
     - 4.322 to 4.370 ns in func and bscan, 2.295 to 2.343 ns in bist, at
       27 pins from the ``clk`` pad (for information; its budget is the
       port timing against ``fr_clk``)
   * - receive latency
     - 10 cycles (limit 11)
   * - differential delay held
     - 288 cells with no cell lost (goal 272)
   * - throughput
     - 914 cells per 100,000 cycles (goal 850)
   * - power at the heaviest window (stretch 1, up w0)
     - 166.0 mW, macros 111.0 mW, pads 22.7 mW
   * - static drop at that power
     - VDD 0.28% (3.05 mV), VSS 0.41% (4.45 mV), limit 1.6%
   * - DRC with the kit's extra rules
     - PASS: 0 markers in every deck and rule group, extra rules
       included (below)
   * - LVS
     - clean: 398,409 instances, 69,339 nets, 72 ports
   * - scan chains
     - eight chains of 1,485 to 1,486 flops, all 65 spare flops on them;
       every chain shifts with ``utp_clk`` held low and high
   * - spare reach
     - every standard cell within 290.3 µm of a group (limit 300 µm);
       every spare pin reached by a trial route (520 trial nets over
       1,495 pins, 0 without wire, 0 routing violations)
   * - coverage, mutants
     - 98.1% of lines, 96.0% of branches; 28 of 30 and 18 of 20

The kit's full deck
-------------------

The sign-off leaves the kit's extra rules out at this size, so they were run
as for release 1.1's ECO GDS: ``signoff run --only drc -j 6`` with its own
``--out`` and a copy of the configuration, outside the repository, that sets
``extra_rules = true`` and reads the release run's own netlist, DEF and GDS.
It gave PASS in 83 minutes (4,991 s). The 1,052 Pad.fR markers where a bond
pad meets its pad cell lie inside black boxes, and the sign-off notes them
and does not count them, as in release 1.1.

.. list-table:: Kit deck with its extra rules, release GDS of 2a4d742
   :header-rows: 1

   * - group
     - rules
     - markers
   * - front end, back end and wells (main rules) and density
     - 591 and density
     - 0
   * - front end (seal ring, NWell, Activ, gate, implants, contacts,
       devices, Activ and GatPoly fill)
     - 179
     - 0
   * - metal, via, fill and slit rules of Metal1 to TopMetal2
     - 88
     - 0
   * - latch-up LU.a, LU.c, LU.c1, LU.d, LU.d1
     - 5
     - 0

Framer input window
-------------------

The framer's 21 input pins are captured against ``fr_clk`` in func and BIST
and against ``clk`` at its port in shift. The table gives the worst slack of
those input paths in every mode, from the sign-off's timing of each run.

.. list-table:: Framer input paths, worst slack (ns)
   :header-rows: 1

   * - level and run
     - func setup, slow
     - bist setup, slow
     - bscan hold, fast
     - shift hold, fast
   * - release 1.0, run 6
     - +0.392
     - +0.392
     - +0.430
     - +0.134
   * - release 1.1, run 6
     - +0.394
     - +0.394
     - +0.422
     - +0.131
   * - derivative, first pass (c678020)
     - +0.036
     - +0.036
     - +0.326
     - +0.077
   * - derivative, release 2.0
     - +0.630
     - +0.630
     - +0.466
     - +0.157

In func and BIST the hold of these paths is over 2.9 ns, and in bscan and
shift their setup is over 27 ns, at every level. The cause and the fix are
in the specification (clock trunk of the derivative) and the review table
(L2). Three layouts were timed by ``signoff run --only slack`` on the
development build before the release:

.. list-table:: Trials on the framer clock, sign-off slack (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - layout
     - framer setup
     - framer hold
     - worst setup
     - worst hold
   * - multiplexer's ``clk`` input at the tap driver's output
     - +0.188
     - +0.228
     - +0.071
     - +0.107
   * - at the trunk net above the tap driver
     - +0.228
     - +0.186
     - +0.022
     - +0.140
   * - at the tap driver's output, chains ending on their strong buffer
     - +0.630
     - +0.157
     - +0.429
     - +0.111

The second trial's extra load on the trunk net delayed every later station,
and with it the upper macro feeder, whose last chain cell (an
``sg13g2_buf_2``) drove about 236 fF at 0.75 ns of slew. The read path of
delay buffer 3 fell to +0.022 ns. With the strong buffer last in every
chain the feeders switch fast, the insertion of ``clk`` falls from 2.102 to
3.192 ns (first pass) to 1.688 to 3.064 ns, and the lower tap, whose tree
holds the framer's capture registers in func, is now the latest and gets no
chain. The third layout is the release's: its finished DEF equals the
release run's (MD5 d34fb423).

Power virus
-----------

The heaviest of the five stretches of concurrent access is the first (up
w0) at every level (``runs/power_virus.rst``), so the derivative's window
stays at 776,335 to 778,895 ns of its bench. On the release layout it draws
166.0 mW, where the first pass drew 165.7 mW, and drops VDD 0.28% and VSS
0.41%. The drop analysis' worst areas are written with the hand-off views
(``ir/hot_spots.txt``).

Hand-off views
--------------

``make ld-views``, run among the own checks, wrote 23 files from the
release layout and its sign-off: the GDS, the abstract LEF, the netlist,
SPEF at the slow and fast corners, a Liberty model of each of the four
modes at both corners (one session a mode and corner, so that the fast
model carries the fast corner's delays), the constraints of each mode as
the timer wrote them, the pin list (checked against
``runs/ima_chip_pins.csv``), the BSDL file, the voltage tables of both
rails with the worst of each floorplan area, and the spare-cell list of 715
rows. The worst areas at the heaviest window:

::

    centre channel, middle | VDD 3.05 mV at _40378_ (1483, 2759) | VSS 4.35 mV at _40210_ (1408, 2695)
    west strip | VDD 2.84 mV at _32287_ (408, 2730) | VSS 4.46 mV at clkbuf_leaf_11_clk_tap_upper_channel (433, 3254)
    supply pins of the delay buffers | VDD 2.98 mV at u_core.u_delay_buffer.u_delay_buffer[5].u_sram.u_macro (2223, 2358) | VSS 4.42 mV at u_core.u_delay_buffer.u_delay_buffer[2].u_sram.u_macro (847, 2993)

Not run
-------

The releases' power over their stretches was taken on run 6's layouts, and
the derivative's stretches 2 to 5 on the first pass's layout; only stretch 1
was measured on the release layout. The ``+exact_lag`` form of the
``lods`` run fails (``make ld-late-start-exact``) and stays a listed miss.
