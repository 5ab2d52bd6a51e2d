Derivative ima_chip_long_delay: first full pass
===============================================

The first whole pass of the derivative ran ``make signoff-long-delay
FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` once, in a clean clone of c678020
beside the checkout (so that the lock was compared) with an empty build
folder. It built the derivative's sources, synthesis and every layout stage
to the GDS with seal ring, bond pads and fill in 9 minutes, checked the feed
points, ran the whole sign-off of ``signoff/ima_chip_long_delay.toml`` (every
mode at every corner) in 94 minutes, and then the own checks
(``make ld-own-checks``) and the floorplan check on the finished layout. Its
finished DEF (sha256 cfe0dffc) is byte-identical to the development build's.

Verdict
-------

::

    SIGNOFF FAIL ima_chip_long_delay (not signed off): 27 passed; failed: lvs, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Failures by class
   :header-rows: 1
   :widths: 16 40 44

   * - class
     - what failed
     - cause and next step
   * - LVS (tool time-out)
     - ``error run: magic had not finished after 60 minutes``, 22 of 23 items
       passed
     - The extraction of the 16.4 mm² GDS takes longer than the default
       time-out (74 minutes, against 50 for release 1.0's 11.7 mm²). The
       configuration now sets ``patience = 3``, and the LVS on the same
       layout passed with it (below).
   * - electrical (kit limit)
     - capacitance, 12 pins over in every mode and corner: the 12 tri-state
       pads see 10.25 pF against tables that end at 10 pF
     - The same row as in both releases, since the pads and the board load
       are theirs. It stands in ``signoff/pending`` under the derivative's
       name with its clock-to-out figures.

Every other check passed: lock, design, size, structure, crossings, bench
(17), equiv, placement, antenna, parasitics, slack (81), corners, coverage,
grid, constrained, exceptions, clocks, sdc, routing, power, macros, ir, rtl,
gatesim (24), mutants, drc and goals. DRC ran 591 rules and density and found
0 markers. The spare cells needed no allowance: they passed structure, equiv,
rtl and gatesim as they stand, and the equivalence check compares them at
their pins like every other kept cell.

LVS with the longer time-out
----------------------------

``signoff run signoff/ima_chip_long_delay.toml --only lvs -j 4 --out
build/signoff/ld_lvs`` ran on the same finished layout and GDS (same
netlist, DEF and GDS contents) with ``patience = 3`` (2c2d834). It passed in
93 minutes, of which the layout extraction took 74:

::

    PASS  lvs          28 of 28 items passed, 5604 s
        top/ima_chip compared 398448 instances, 70151 nets and 72 ports

The derivative's GDS is therefore LVS clean, in a run of its own on the
first pass's layout. A whole run with the longer time-out has not been made.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - logic cells (synthesis, buffers and ties aside)
     - 39,774 in sign-off's count, 39,762 in synthesis' own, 715 of the
       instances spare-cell groups (65 groups)
   * - standard-cell area at the floorplan (flops as scan flops)
     - 1.045 mm²
   * - core, die
     - 2,260.32 x 4,520.88 µm, 3,070 x 5,330 µm (16.36 mm²)
   * - utilization
     - 52% by construction at the floorplan, 52.6% placed, 55.0% finished
   * - global-route overflow, router
     - 13 tracks on 13 gcell edges, none short; 0 violations after detailed
       routing
   * - worst setup, slow corner
     - func +0.036 ns, bist +0.036 ns, bscan +0.092 ns, shift +1.354 ns
   * - worst hold, fast corner
     - func +0.124 ns, bist +0.132 ns, bscan +0.124 ns, shift +0.077 ns
   * - clock insertion of ``clk``, slow corner, every clock pin
     - 2.102 to 3.192 ns in every mode (limit 3.5 ns), at 11,314 pins in func
       and bscan, 11,869 in bist, 11,896 in shift
   * - receive latency
     - 10 cycles (limit 11)
   * - differential delay held
     - 288 cells with no cell lost (goal 272)
   * - throughput
     - 914 cells per 100,000 cycles (goal 850)
   * - power at the window of concurrent access
     - 165.7 mW, macros 111.0 mW, pads 22.7 mW
   * - static drop at that power
     - VDD 0.292% (3.16 mV), VSS 0.415% (4.48 mV), limit 1.6%
   * - coverage, mutants
     - 98.1% of lines, 96.0% of branches; 26 of 30 and 18 of 20

.. list-table:: Worst path of each mode
   :header-rows: 1
   :widths: 20 16 64

   * - mode and check
     - slack
     - path
   * - func, bist: setup, slow
     - +0.036 ns
     - ``fr_rx_link[1]`` to ``u_core.u_framer_if.pad_rx_link[1]``, the
       framer's input budget of 10 ns
   * - bscan: setup, slow
     - +0.092 ns
     - ``u_delay_buffer[3]`` macro ``A_DOUT[63]`` to its read register
   * - shift: recovery, slow
     - +1.354 ns
     - ``rst_n`` to a reset pin of ``u_link_ctrl`` (the pad reset in test
       mode, 10 ns ``set_max_delay``); register setup in shift +7.515 ns
   * - func, bscan: hold, fast
     - +0.124 ns
     - ``u_tx_sched.nc_rsp_slot[2]`` to ``u_tx_link`` context register
   * - shift: hold, fast
     - +0.077 ns
     - ``fr_tx_req`` to ``u_core.u_framer_if.pad_tx_req``

The framer bus is the tightest place on both sides. Its input window (10 ns
input delay against ``fr_clk``) leaves +0.036 ns setup at the slow corner and
+0.077 ns hold at the fast one. A 0.22 ns hold margin on every path took slow
setup to -0.138 ns, and extra hold uncertainty on the 17 input registers took
it to -0.364 ns, so the layout keeps the release's margins. Feeding the
framer clock multiplexer's shift input earlier in the tree is the fix to try
in closure. The macros' read paths, which missed by 0.46 ns at placement
because the 2048x64 macro's read access is 9.0 ns at the slow corner, are
closed by the macros' own clock stations (+0.092 ns in bscan).

Layout stages
-------------

.. list-table:: Timing after each stage, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - stage
     - func setup
     - worst hold
     - note
   * - place (ideal clocks)
     - -0.440
     - 
     - all misses are delay-buffer read data, before the macros' clocks
   * - repair_cts
     - +0.020
     - -0.422 (shift)
     - 
   * - global_route
     - +0.150
     - +0.101
     - overflow 13 tracks
   * - detail_route
     - -0.005
     - -0.165
     - 0 violations
   * - eco_setup
     - +0.052
     - 
     - 
   * - eco_fast, eco, eco_hold
     - +0.052, -0.009 (flow's extraction)
     - +0.163
     - 
   * - sign-off
     - +0.036
     - +0.077
     - extracted, 5% OCV

Spare cells
-----------

The spare-cell stage placed 65 groups of 11 cells (two NAND2, two NOR2, two
inverters, a multiplexer, a buffer, a flop and two tie cells), 715 cells in
all, before global placement:

::

    spare cells: the greedy cover needs 62 groups
    spare cells: the rows need 49 groups to lie within 292 um of one
    spare cells: a group's centre lies at most 13.1 um from its point
    spare cells: 65 groups, 715 cells, every row point within 292.7 um of a group (limit 300 um)
    spare cells: 6 spare cells stand under a via stack of the grid

On the finished layout the floorplan check finds every standard cell within
288.2 µm of a group, and all 65 spare flops on the scan chains. The map
(``runs/ima_chip_long_delay_spares.png``, generated by
``scripts/spare_map.py`` through ``make ld-spare-map``) shows the groups as
blue squares, the macros with their keep-outs in grey, and in green the core
within 300 µm of a group. No part of the core that can hold a standard cell
lies outside the green.

.. image:: ima_chip_long_delay_spares.png
   :width: 190
   :alt: spare groups of the derivative's finished layout and their 300 um reach

Static drop at the window
-------------------------

The power virus of the derivative is taken over the window that its bench
prints, the first port A element of the March (776,335 to 778,895 ns), in
which all 12 macros write in every cycle (``runs/power_virus.rst``). The hot
spots (``scripts/ir_hotspots.py`` on the run's voltage tables):

.. list-table:: Static drop at the window (mV, slow corner, 1.08 V, 165.7 mW)
   :header-rows: 1

   * - area
     - VDD
     - VSS
   * - west strip
     - 2.84
     - 4.48
   * - supply pins of the delay buffers
     - 2.98
     - 4.42
   * - centre channel (west end, middle, east end)
     - 3.16, 3.13, 3.01
     - 4.30, 4.33, 4.23
   * - upper pin channel
     - 2.99
     - 4.32
   * - lower pin channel
     - 3.04
     - 4.25
   * - east strip
     - 2.95
     - 4.25
   * - south band
     - 2.30
     - 3.47
   * - north band
     - 2.17
     - 3.43
   * - supply pins of the other macros
     - 2.04
     - 2.90

The drop is highest at the height of the upper pin channel, in the west strip
and the centre channel, about 2.3 mm from the south and north pads, where the
eight delay buffers draw most of their 111 mW. Both rails stay inside a
quarter of the 1.6% limit, so no strap was added for the first pass. The
estimate in the specification (111 mW of core power, 0.40%) was low on power,
because the macros draw 111 mW in the window against the 79 mW scaled from
the Liberty view, and close on the drop.

Own checks
----------

All pass on the finished layout (``make ld-own-checks``; each was seen to
fail on a bad input of its own, ``runs/long_delay_checks.rst``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - clock insertion (``ld-clock-insertion``)
     - 2.102 to 3.192 ns at every clock pin of ``clk`` in every mode at the
       slow corner (limit 3.5 ns), latest at a delay buffer's read register in
       the upper pin channel; ``fr_clk_int`` 4.720 to 4.756 ns (3.057 to
       3.093 ns in bist) for information. The constraints set no slew limit
       on clock paths. The budget's 3.229 ns holds with 0.04 ns to spare.
   * - exception endpoints (``ld-exception-endpoints``)
     - 40,860 summed over 20 path exception lines (func 1,040, bist 812,
       shift 37,496, bscan 1,512), against 40,676 in release 1.1
   * - scan shift (``ld-scan-shift``)
     - 8 chains of 1,485 and 1,486 flops, 11,882 scan flops, all on chains;
       the 65 spare flops on chains 0 to 7 but chain 4; every chain shifts
       with ``utp_clk`` held low and high
   * - BIST escape (``ld-bist-escape``, ``ld-bist-escape-netlist``)
     - 23,400 cycles; fail bits 000 with port B's clock running and 500 with
       ``utp_clk`` stopped, on the RTL and the final netlist
   * - four-state reset (``ld-fourstate``, ``ld-fourstate-final``)
     - pass on the RTL and the final netlist, 22 output pads with the 12
       tri-state enables, clocks running and stopped in reset
   * - boundary scan from random start states (``ld-bscan-random``,
       ``ld-bscan-random-final``)
     - 32 of 32 seeds on the RTL, 4 of 4 on the final netlist
   * - receive latency (``ld-latency``)
     - 10 cycles over 6 cells (limit 11)
   * - pin list (``ld-pin-list``)
     - 92 pads equal to ``runs/ima_chip_pins.csv`` in edge, position, signal,
       pad, cell, orientation and bond-pad offset; coordinates differ with the
       die and are not compared
   * - views (``ld-views``)
     - 17 files
   * - tri-state clock-to-out (``ld-tristate-load``)
     - 7.43 to 8.14 ns after ``utp_clk`` (limit 12 ns), ``tdo`` 8.26 ns after
       ``tck`` falls, 8.42 to 8.80 ns in extest
   * - feed points (``ld-check-feed``)
     - 12 core sources, each on its pad's own feed within 80 µm
   * - floorplan check (``--finished``)
     - utilization 55.0%, chains within 0.1%, 65 spare groups of 715 cells,
       every standard cell within 288.2 µm of a group (limit 300 µm)
   * - bench probes (``make ld-bist-probes``, run on the same sources at
       70b7dcb, outside this pass)
     - all 2,048 addresses of each delay buffer and 256 of each other macro
       accessed; the printed window is the first stretch of concurrent
       access (776,335 to 778,895 ns); a stuck bit at address 1,500 of delay
       buffer 5 reads fail bits 020

Not run
-------

The kit's extra DRC rules were not run on the derivative's GDS (the
configuration leaves them out, as for the releases). No hot spot was worked,
since both rails are far inside the limit. Release 1.0's and 1.1's whole
sign-off was not run again in this pass; their finished DEFs from a clean
build of cd3090c are byte-identical to those of the last recorded release run
(99b3d76a and 30b6d2df), and their configurations and limits are unchanged.
