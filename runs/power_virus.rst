======================================
Power virus: supply feed and hot spots
======================================

The power virus is the concurrent at-speed BIST of all twelve macros in mode
``bist`` (``+test=bist``, from ``bist_start_ns`` to ``bist_end_ns``). Every
run below is ``signoff run signoff/ima_chip.toml --only power,ir`` on a
clean layout of the named commit, slow corner, with NUM_GROUPS = 2. The work
was done on the 200 um centre channel and the first RTL freeze (second part
of this record) and then measured again on the released floorplan (240 um
channel) and the new freeze (first part).

Window of concurrent access
===========================

March C− takes 10 x 1,024 cycles on each delay buffer of releases 1.0 and
1.1 (10 x 2,048 on the derivative's), and the four 256-word macros follow the
March only over addresses 0 to 255 of each port A element, so all 12 macros
run together for one quarter of each element (one eighth on the
derivative). The released figures below and in the sign-off of both releases
average the activity over the whole test (``bist_start_ns`` to
``bist_end_ns``, 127.6 us), which credits the small macros with a fraction
of their concurrent draw. The heaviest draw is therefore taken over a window
in which all 12 macros run: the first port A element's 256 cycles (up w0),
in which every macro writes in every cycle. A write costs more than a read in
every macro's Liberty view (121.26 against 92.26 pJ on the 2048x64 and 86.23
against 68.04 pJ on the 1024x64), so this element draws more in the macros
than the read-write elements, whose stretches of concurrent access last 512
and 768 cycles.

The derivative's bench prints the window as ``bist_window_start_ns`` and
``bist_window_end_ns``, and the probe build of its bench
(``make ld-bist-probes``) checks that the printed window is the stretch in
which all 12 macros are accessed that the bench names (the first, below). The same bench on release 1.1's RTL
prints the same window, 776,335 to 778,895 ns, which lies 516 ns before that
bench's ``bist_start_ns``. The benches of releases 1.0 and 1.1 are frozen and
print no window, so the same 516 ns before their own ``bist_start_ns``
(776,651 and 776,851 ns) gives 776,135 to 778,695 ns for release 1.0 and
776,335 to 778,895 ns for release 1.1. ``make power-window`` runs
``signoff run --only power,ir`` on copies of both configurations with these
bounds, each with its own output folder, on the released layouts (finished
DEFs byte-identical to the last release run, 99b3d76a and 30b6d2df).

.. list-table:: Power and drop of the released layouts, whole test against the window (slow corner)
   :header-rows: 1

   * - release
     - averaged over
     - total
     - macros
     - clock network
     - pads
     - VDD drop
     - VSS drop
   * - 1.0
     - whole test (sign-off)
     - 103.93 mW
     - 48.75 mW
     - 13.93 mW
     - 23.06 mW
     - 0.208% (2.25 mV)
     - 0.226% (2.44 mV)
   * - 1.0
     - window, 2,560 ns
     - 136.68 mW
     - 82.93 mW
     - 13.92 mW
     - 22.35 mW
     - 0.271% (2.93 mV)
     - 0.304% (3.29 mV)
   * - 1.1
     - whole test (sign-off)
     - 104.10 mW
     - 48.75 mW
     - 14.00 mW
     - 23.08 mW
     - 0.208% (2.25 mV)
     - 0.226% (2.44 mV)
   * - 1.1
     - window, 2,560 ns
     - 137.18 mW
     - 82.93 mW
     - 14.00 mW
     - 22.69 mW
     - 0.272% (2.93 mV)
     - 0.304% (3.29 mV)

The macros draw 70% more inside the window, and the drop rises by a third,
to 0.30% on VSS against the limit of 1.6% at the simulated power. The worst
cell is the same as in the released figures, ``clkbuf_2_0_0__00931_`` in the
west strip midway between the west edge's pads, on both rails, and the order
of the areas does not change. The hot spots at the window, from
``scripts/ir_hotspots.py`` on each run's voltage tables (release 1.1; release
1.0 differs by at most 0.01 mV):

.. list-table:: Static drop at the window, release 1.1 (mV, slow corner, 1.08 V)
   :header-rows: 1

   * - area
     - VDD
     - VSS
   * - west strip
     - 2.93
     - 3.29
   * - upper pin channel
     - 2.59
     - 3.20
   * - lower pin channel
     - 2.66
     - 3.14
   * - centre channel (west end, middle, east end)
     - 2.53, 2.60, 2.56
     - 3.06, 3.08, 3.08
   * - supply pins of the delay buffers
     - 2.54
     - 3.07
   * - east strip
     - 2.82
     - 2.88
   * - south band
     - 2.09
     - 2.74
   * - north band
     - 1.92
     - 2.57
   * - supply pins of the other macros
     - 1.87
     - 2.10

The released figures in the README and in both releases' sign-off are those
averaged over the whole test. Neither release's layout was changed for the
window, since both rails stay far inside the limit.

Every stretch of concurrent access
==================================

All 12 macros run together in five stretches of the BIST run, one in each of
the first four port A elements of the March and one where the end of the
fifth (down r1 w0) runs on into the sixth (up r0). The derivative's bench
prints them as ``bist_stretchN_start_ns`` and ``bist_stretchN_end_ns``, and
its probe build checks them against the RTL. The benches of releases 1.0 and
1.1 stay frozen, so ``make bist-stretches`` binds a probe
(``tests/bist_probes/stretch_probe.sv``) into each of them and lists the
stretches on the release's own RTL. Each bound is the ``clk`` edge of the
first access or the edge after the last, in the time base of the bench's run
that the power window counts in. Stretch 1 falls on the window above at every
level, 776,135 ns in release 1.0 and 776,335 ns in release 1.1 and in the
derivative's printed ``bist_window_start_ns``.

.. list-table:: Stretches in which all 12 macros run, bist run (ns)
   :header-rows: 1

   * - stretch
     - elements
     - cycles
     - release 1.0
     - release 1.1
     - derivative
   * - 1
     - up w0
     - 256
     - 776,135 to 778,695
     - 776,335 to 778,895
     - 776,335 to 778,895
   * - 2
     - up r0 w1
     - 512
     - 786,375 to 791,495
     - 786,575 to 791,695
     - 796,815 to 801,935
   * - 3
     - up r1 w0
     - 512
     - 806,855 to 811,975
     - 807,055 to 812,175
     - 837,775 to 842,895
   * - 4
     - down r0 w1
     - 512
     - 842,695 to 847,815
     - 842,895 to 848,015
     - 914,575 to 919,695
   * - 5
     - down r1 w0, up r0
     - 768
     - 863,175 to 870,855
     - 863,375 to 871,055
     - 955,535 to 963,215

``make power-stretches`` runs ``signoff run --only power,ir`` over each
stretch on a copy of the level's configuration, each with its own output
folder. The layouts are those of release run 6 (finished DEFs 99b3d76a for
release 1.0 and 30b6d2df for release 1.1, the released layouts) and the
derivative's first pass of c678020 (finished DEF cfe0dffc). The sources were
those of 82b5cac, with the derivative's stretches given as numbers equal to
the figures that its bench now prints. Every run is at the slow corner
(1.08 V, 125 C), and stretch 1 gives the figures of ``make power-window``
and of the derivative's first pass again. With the bench of this change,
``make power-stretch-ima_chip_long_delay.5`` took the bounds of stretch 5
from the figures that the bench printed on the final netlist (955,535 to
963,215 ns) and gave the same figures. Stretches 2 to 4 of the derivative
were not run again with the figure names.

.. list-table:: Power and static drop over each stretch (slow corner)
   :header-rows: 1

   * - level
     - stretch
     - total
     - macros
     - VDD drop
     - VSS drop
   * - 1.0
     - 1
     - 136.68 mW
     - 82.93 mW
     - 0.271% (2.93 mV)
     - 0.304% (3.29 mV)
   * - 1.0
     - 2
     - 123.18 mW
     - 66.95 mW
     - 0.241% (2.61 mV)
     - 0.268% (2.89 mV)
   * - 1.0
     - 3
     - 123.53 mW
     - 66.95 mW
     - 0.242% (2.61 mV)
     - 0.268% (2.89 mV)
   * - 1.0
     - 4
     - 122.91 mW
     - 66.93 mW
     - 0.241% (2.61 mV)
     - 0.268% (2.89 mV)
   * - 1.0
     - 5
     - 118.25 mW
     - 63.23 mW
     - 0.232% (2.51 mV)
     - 0.256% (2.77 mV)
   * - 1.1
     - 1
     - 137.18 mW
     - 82.93 mW
     - 0.272% (2.93 mV)
     - 0.304% (3.29 mV)
   * - 1.1
     - 2
     - 123.48 mW
     - 66.95 mW
     - 0.242% (2.61 mV)
     - 0.268% (2.89 mV)
   * - 1.1
     - 3
     - 123.65 mW
     - 66.95 mW
     - 0.242% (2.61 mV)
     - 0.268% (2.90 mV)
   * - 1.1
     - 4
     - 122.79 mW
     - 66.93 mW
     - 0.242% (2.61 mV)
     - 0.268% (2.89 mV)
   * - 1.1
     - 5
     - 118.44 mW
     - 63.23 mW
     - 0.232% (2.51 mV)
     - 0.257% (2.77 mV)
   * - derivative
     - 1
     - 165.66 mW
     - 111.02 mW
     - 0.292% (3.16 mV)
     - 0.415% (4.48 mV)
   * - derivative
     - 2
     - 146.68 mW
     - 89.63 mW
     - 0.256% (2.77 mV)
     - 0.358% (3.87 mV)
   * - derivative
     - 3
     - 146.82 mW
     - 89.63 mW
     - 0.257% (2.77 mV)
     - 0.358% (3.87 mV)
   * - derivative
     - 4
     - 145.95 mW
     - 89.61 mW
     - 0.256% (2.77 mV)
     - 0.358% (3.86 mV)
   * - derivative
     - 5
     - 139.32 mW
     - 83.75 mW
     - 0.244% (2.63 mV)
     - 0.339% (3.66 mV)

The worst cells do not move between stretches. In both releases the worst
VDD cell is ``clkbuf_2_0_0__00931_`` in the west strip (406, 2,234 um) in
every stretch, and so is the worst VSS cell in stretch 1 (406, 2,237 um).
In stretches 2 to 5 the worst VSS cell is ``clkbuf_3_0_0__00931_``, in the
same strip (430, 1,951 um). In the derivative the worst VDD cell is
``clkbuf_2_0_0_clk_tap_upper_channel`` at the west end of the centre
channel (1,283, 3,176 um), and the worst VSS cell
``clkbuf_leaf_10_clk_tap_upper_channel`` in the west strip (433, 3,141 um),
in every stretch.

Stretch 1 is the heaviest at every level, on power and on both rails. Every
macro writes in every cycle of it, while the read-write stretches alternate a
read and a write, and a write costs more than a read in every macro's Liberty
view. The macros draw 19% less in stretches 2 to 4 than in stretch 1 at
every level, and the rest of the chip only about 2.5 mW more. Stretch 5 ends
with 256 cycles of reads alone and is the lightest.

The derivative's window therefore stays stretch 1. Its bench names that
stretch (``BIST_WINDOW_STRETCH``) and prints its bounds again as
``bist_window_start_ns`` and ``bist_window_end_ns``, so the derivative's
configuration is unchanged. The probe build checks each printed stretch and
the window against the RTL. With the window printed one cycle late it failed:

::

  778900.0 ns CHECK FAILED bist window printed as 776345.0 to 778895.0 ns, stretch 1 ran from 776335.0 to 778895.0 ns
  BIST PROBES FAIL

and with stretch 4 placed one edge late it failed on that stretch. The
release probe failed when it was told to expect 2,048 words in each delay
buffer (``macro 0 accessed at 1024 addresses, 2048 expected``, 8 errors).

The releases' figures over each stretch are analyses of record beside their
signed-off figures, which average the activity over the whole test
(103.93 mW for release 1.0 and 104.10 mW for release 1.1). Their
configurations are unchanged. The worst rail of every level stays far
inside the specification's 1.6%, at 0.415% at most (derivative, VSS, stretch
1 on the first pass's layout). On the release layout of the derivative
(2a4d742) stretch 1 draws 166.0 mW and drops VDD 0.28% and VSS 0.41% in the
release run (``runs/long_delay_release.rst``).

Not checked: the activity comes from the bench's run without cell delays, so
glitch power is left out, and the pads' own current is left out of the drop.

Released floorplan
==================

Both layouts are built from the netlist of the RTL freeze 0899447 on the
240 um floorplan, with the feed of one point a core supply pad:

- before: the grid and tree of the first freeze (10 um TopMetal1 and
  TopMetal2 straps at a 100 um pitch, offset 25 um from the core, and the
  trunk's delay chains beside their stations), that is
  ``flow/power_grid.tcl`` of 42d0cf7 and ``flow/cts.tcl`` of e33352c on
  bf844eb, a trial layout built beside the checkout (its router left one
  marker, which does not touch the drop);
- after: the released layout of bf844eb (``runs/full_signoff.rst``).

.. list-table:: Power at the workload
   :header-rows: 1

   * - layout
     - total
     - macros
     - clock network
     - pads (left out of the drop)
     - pins annotated
   * - before
     - 102.71 mW
     - 48.75 mW
     - 12.75 mW
     - 23.06 mW
     - 100% of 233,291
   * - after
     - 103.93 mW
     - 48.75 mW
     - 13.93 mW
     - 23.06 mW
     - 100% of 235,051

Each row is the worst drop of the cells (or macro supply pins) in the area,
written by ``scripts/ir_hotspots.py LAYOUT.def signoff/ima_chip.toml IR_DIR``
from the runs' voltage tables (filler cells left out).

.. list-table:: Static drop, before and after, released floorplan (mV, slow corner, 1.08 V)
   :header-rows: 1

   * - area
     - what lies there
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - centre channel, west end (first 50 um of the rows)
     - framer-side registers, the lower tap's tree
     - 2.64
     - 3.86
     - 1.88
     - 2.25
   * - centre channel, middle
     - the clock trunk and its stations (``clk_trunk_buffer_lower_channel``), rebuffers
     - 2.84
     - 3.92
     - 1.91
     - 2.27
   * - centre channel, east end (last 50 um)
     - rebuffers of the bank select
     - 2.94
     - 3.84
     - 1.89
     - 2.36
   * - west strip
     - the framer-side clock tree (``clkbuf_*__00931_``)
     - 3.13
     - 3.70
     - 2.25
     - 2.44
   * - east strip
     - the ``utp_clk`` tree's first branches (``clkbuf_2_0_0__00879_``)
     - 2.48
     - 3.88
     - 2.14
     - 2.09
   * - lower pin channel
     - write and read registers, collars, the lower tap's tree
     - 2.77
     - 4.18
     - 1.96
     - 2.32
   * - upper pin channel
     - the same for the upper row, the upper tap's tree
     - 2.75
     - 3.84
     - 1.94
     - 2.39
   * - supply pins of the eight delay buffers
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` through the Metal5 straps
     - 2.63
     - 3.80
     - 1.81
     - 2.18
   * - supply pins of the other four macros
     - the south and north bands' macros
     - 1.33
     - 1.76
     - 1.30
     - 1.45
   * - south band
     - receive path, merge, the ``utp_clk`` root
     - 2.22
     - 3.33
     - 1.60
     - 2.04
   * - north band
     - transmit path
     - 2.07
     - 3.25
     - 1.42
     - 1.88
   * - pad joints (cells within 200 um of a feed point)
     - the feed straps' own ends
     - 1.20
     - 1.76
     - 1.06
     - 1.53
   * - whole chip
     -
     - 3.13 (0.290%)
     - 4.18 (0.387%)
     - 2.25 (0.208%)
     - 2.44 (0.226%)

The limit is 1.6% per rail at the simulated power (2% at 1.25 times); at 1.25
times the power the worst rail after the work drops 0.28%.

Before the work the drop was the mesh's: the field in the middle of the core
is over a millimetre from every pad, the macros block Metal1 to Metal4, and the
10 um straps carried the field's current to the ring, so every area in and
around the field read 2.6 to 4.2 mV and the VSS rail, whose pads sit at the
corners of the west and east edges, was the weaker. The 20 um mesh halves that
resistance, and the areas of the field fell by 0.7 to 1.9 mV. After the work
the worst cells of both rails lie in the west strip, the 35 um of rows
between the core's west edge and the west macro column, at the middle of the
west edge (y = 1,950 to 2,234 um). No strap of the mesh drops a stack there
(the VSS strap would lie on the ring, the VDD one lies over the macros'
keep-out), so the strip's rails are fed by the rings at their west end, and
the drop is that of the ring and mesh between the west edge's supply pads,
1.1 mm (VDD) and 1.5 mm (VSS) away. It is left as it is: every area of the field
reads within 0.45 mV of it on both rails, and a strap over the strip could
take only the rails' 35 um share.

.. list-table:: Drop maps, released floorplan, 5 mV full scale (dark: none, red: 2.5 mV, yellow: 5 mV)
   :header-rows: 1

   * - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - .. image:: power_virus_final_vdd_before.png
          :width: 120
     - .. image:: power_virus_final_vdd_after.png
          :width: 120
     - .. image:: power_virus_final_vss_before.png
          :width: 120
     - .. image:: power_virus_final_vss_after.png
          :width: 120

The maps are made by ``scripts/ir_map.py NET.voltage.csv 1.08 OUT.png
2710,4310 5``.

What changed on this floorplan, beyond the study below: the 20 um straps
grazed the rows' last 1.4 um beside the two cell-buffer macros, where the grid
generator stacked vias with a single TopVia1 cut (14 router markers); those
38 stacks are taken out (fd119e0, 5f2fba1). The mesh puts five stack columns
across the 240 um channel. Global routing, as the sum over the congestion
report, read 11,835 tracks before and 16,826 after (``runs/closure.rst`` gives
the causes), and detailed routing ends with 0 markers after. Setup after the
slow ECO (flow's own timing, func, slow) read +0.292 ns before and +0.316 ns
after, and hold after the fast-corner hold ECO +0.164 and +0.161 ns. The clock
insertion delay after is 2.721 to 3.215 ns in every mode (limit 3.5 ns), and
the sign-off of the released layout is in ``runs/full_signoff.rst``.

Study on the 200 um floorplan
=============================


.. list-table:: Power at the workload
   :header-rows: 1

   * - run
     - total
     - on the core rails
     - macros
     - clock network
     - pads (left out of the drop)
     - pins annotated
   * - before, 42d0cf7
     - 101.59 mW
     - 78.5 mW
     - 48.75 mW
     - 12.22 mW
     - 23.05 mW
     - 100% of 227,278
   * - after, c34454b
     - 101.63 mW
     - 78.5 mW
     - 48.75 mW
     - 12.25 mW
     - 23.06 mW
     - 100% of 230,171

Supply feed
-----------

The drop analysis used to feed VDD at six and VSS at four points where a
ring stub met the pad ring's rail, and each pad was counted at the nearest
such point. The north and south pads had no stub at all, so their current
entered at a west or east point 425 to 608 um away (the west and east pads
were 86 to 167 um from theirs), and the drop along the pad ring's rail
between them was in no figure. Commit 42d0cf7 removes the stubs
and gives each of the twelve core supply pads two straps of its own (at most
28 um wide, so that no top-metal shape needs slits), joined by a bar on the
pad's rail and tied to its own ring with TopVia2 arrays. The analysis takes
one point per pad, the middle of that bar (``make power-sources``), and
``make check-feed`` holds the configuration to twelve such points. On the
same layout the check passes the new points and fails the former ten:

::

  feed check: VDD pad u_pad_vdd_n0 has no source within 80 um
  feed check: VSS has 4 sources for 6 pads
  feed check: 14 faults in 10 core sources

With the pads as the only feed, VSS is the weaker rail: its pads sit at the
four corners of the west and east rows, about 1.5 mm from the middle of the
delay-buffer field, while the VDD pads of those edges sit at a quarter and
three quarters of the height. The old points lay on the ring itself, so the
new figures are not higher everywhere: VDD fell from 3.81 mV (first full
sign-off) to 2.99 mV, and VSS stayed at 4.67 mV against 4.59 mV.

Hot spots
---------

Each row is the worst drop of the cells (or macro supply pins) in the named
area, read from the runs' ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``.

.. list-table:: Static drop, before and after (mV, slow corner, 1.08 V)
   :header-rows: 1

   * - place
     - what lies there
     - VDD before
     - VSS before
     - VDD after
     - VSS after
   * - centre channel, west end of the rows (x 1250 to 1300 um, y 1690 to 2690 um)
     - pin-channel logic and the framer-side clock tree (``clkbuf_1_0_0__00931_``); VSS rails 70 um from the nearest VSS stack
     - 2.77
     - 4.67
     - 2.03
     - 2.42
   * - centre channel, east end of the rows (x 1380 to 1420 um)
     - the root of the ``utp_clk`` tree (``clkbuf_0__00879_``) and rebuffers; VSS rails 95 um from a stack
     - 2.92
     - 4.37
     - 2.40
     - 2.41
   * - east strip (x 2234 to 2270 um, beside buffers 4 to 7)
     - the ``utp_clk`` tree's first branch (``clkbuf_1_0_0__00879_``); no stack of either net over the strip's rows
     - 2.99
     - 4.01
     - 1.92
     - 2.34
   * - west strip (x 400 to 435 um)
     - framer-side logic; no VDD stack over the strip's rows
     - 2.56
     - 3.82
     - 1.67
     - 2.26
   * - lower and upper pin channels
     - write and read registers, collars, tap trees: logic far from every feed
     - 2.75
     - 4.05
     - 1.99
     - 2.42
   * - supply pins of the eight delay buffers
     - ``VDD!``, ``VDDARRAY!``, ``VSS!`` on Metal4, through the Metal5 straps
     - 2.69
     - 4.04
     - 1.79
     - 2.27
   * - supply pins of the other four macros
     - the south and north bands' macros
     - 1.30
     - 1.64
     - 1.24
     - 1.52
   * - south and north bands
     - receive and transmit paths
     - 2.20
     - 3.53
     - 1.57
     - 2.07
   * - pad joints (cells within 200 um of a feed point, worst pad)
     - ``u_pad_vdd_w0``; ``u_pad_vss_w1`` before, ``u_pad_vss_e0`` after
     - 1.50
     - 1.59
     - 1.10
     - 1.66
   * - whole chip
     -
     - 2.99 (0.277%)
     - 4.67 (0.432%)
     - 2.40 (0.222%)
     - 2.42 (0.224%)

The limit is 1.6% per rail at the simulated power (2% at 1.25 times), so
both runs pass; at 1.25 times the power the worst rail after the work drops
0.28%.

Most of the drop is the mesh between the pads and the field. Along the worst
VSS row before (y = 2128 um) the rails in the channel's middle read 4.09 mV,
and the last 70 um to the channel's west end added 0.58 mV. The macros block
Metal1 to Metal4, so the field's current reaches the ring only over the
10 um TopMetal1 and TopMetal2 straps, and the rails of the channel and the
strips reach them only where a strap crosses their rows. Grid variants were
solved on the finished layout of 42d0cf7 with the same solver and the run's
own instance powers, outside sign-off (estimates):

.. list-table::
   :header-rows: 1

   * - grid (layout of 42d0cf7)
     - VDD
     - VSS
   * - as built (reproduces sign-off)
     - 2.99 mV
     - 4.67 mV
   * - TopMetal2 straps 20 um
     - 2.84 mV
     - 4.52 mV
   * - TopMetal1 straps 20 um, rail stacks held at 24 cuts
     - 2.55 mV
     - 3.07 mV
   * - both
     - 2.35 mV
     - 2.82 mV

What changed
------------

- Grid (4d36d2a). The TopMetal1 and TopMetal2 straps are 20 um wide at the
  same 100 um pitch. The rail stacks stay 24 cuts (10 um) wide, because each
  stack closes the upright Metal2 and Metal4 tracks across its width. The
  TopMetal1 pattern is placed from the macro columns: a VDD strap ends at the
  centre channel's middle beside the trunk, with a VSS strap 50 um to each
  side, so that each end of the channel's 170 um rows is within 40 um of a VSS
  stack, and a narrow VSS strap covers the east strip's rows. The channel
  keeps three stack columns. A trial with four columns there (each net at
  both ends, not committed) brought VSS to 2.33 mV (estimate) but raised the
  channel's vertical overflow from 7,217 to 10,509 tracks, and where its
  20 um straps straddled a macro grid's edge the router left 33 markers on
  the via stacks.
- Tree (c34454b). The drive and delay buffers that line the early taps up
  with the latest one climb the channel two rows a cell instead of sharing a
  rail beside the station. The tree's 2,798 buffers draw 12.1 mW, at most
  42 uW in one, so the clock buffers
  raise the drop only where they sit at the far end of a rail. A trial that
  kept four free sites beside each of the tree's 1,842 buffers of drive 8 and
  16 moved the worst drop by 0.03 mV or less (estimate) and cost about
  0.12 ns of hold at the fast corner, at sign-off (``fr_rx_link[0]`` to
  ``u_framer_if.pad_rx_link[0]``, -0.035 ns in shift), so it was not kept.

.. list-table:: Drop maps, 5 mV full scale (dark: none, red: 2.5 mV, yellow: 5 mV)
   :header-rows: 1

   * - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - .. image:: power_virus_vdd_before.png
          :width: 120
     - .. image:: power_virus_vdd_after.png
          :width: 120
     - .. image:: power_virus_vss_before.png
          :width: 120
     - .. image:: power_virus_vss_after.png
          :width: 120

The maps are made by ``scripts/ir_map.py NET.voltage.csv 1.08 OUT.png
2670,4370 5`` from each run's voltage tables.

Routing and timing after the work
---------------------------------

Global routing, on derated tracks as in the table of runs (the sum over the
congestion report): 9,168 before and 9,533 after. The router's own final total
reads 10,038 before and 9,593 after. A trial with the whole TopMetal1 pattern
5 um further east read 8,561 and 10,109, so the difference lies within the
router's spread. Detailed routing ends with 0 markers, and antenna checks
find nothing.

Timing at the finish stage (``make stage-timing``), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - func
     - +0.125
     - +0.390
     - +5.663
     - +0.151
   * - bist
     - +0.125
     - +0.380
     - +5.663
     - +0.151
   * - shift
     - +0.846
     - +0.380
     - +5.849
     - +0.151
   * - bscan
     - +0.490
     - +0.390
     - +5.787
     - +0.151

``signoff run signoff/ima_chip.toml --only slack,clocks,electrical`` on the
same layout: slack passes 81 of 81 items (setup +0.132 ns, hold +0.096 ns at
worst, against +0.068 and +0.055 ns for 7f8ec68), clocks 35 of 35, and
electrical fails only the 12 tri-state pads of ``signoff/pending``. Clock
insertion delay from the ``clk`` pad at the slow corner is 2.730 to 3.272 ns
in every mode (``make clock-insertion``, limit 3.5 ns), against 2.721 to
3.215 ns for 43500fc.

Not run: the kit's DRC and LVS on a GDS with the new feed straps and mesh, and
the full sign-off. The straps keep 3 um from the other supply and stay within
each pad's own pins, but the wide-metal and slit rules of the kit's extra deck
were not checked.
