First full sign-off of the routed chip
======================================

``signoff run signoff/ima_chip.toml --record`` ran on the layout built from
commit 768120c (synthesis through routing, ECO, fill and GDS with seal ring
and tiled metal fill), with NUM_GROUPS = 2, in all four modes at the slow,
typical and fast corners. The configuration pointed at a copy of that
build's final DEF, GDS and synthesized netlist. The power workload was the
concurrent BIST of all twelve macros in mode ``bist`` (``+test=bist``, from
``bist_start_ns`` to ``bist_end_ns`` of the run).

.. list-table:: Checks
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, placement, antenna, bench (13 runs),
       grid, equiv, crossings (21 entries), parasitics, corners, coverage,
       clocks (35 items), constrained, sdc, exceptions, macros, power,
       gatesim (16 items: every bench run on the synthesized and the final
       netlist, from three random starts and from all ones), routing (no
       router marker, no open or short), ir, rtl, mutants
   * - fail
     - electrical (12 capacitance items), slack (6 hold items in shift and
       bscan)
   * - fail
     - drc: the kit's front-end, back-end, well and density rules found no
       marker, but the item gds/wires failed, because the database still
       carried the router's metal fill, which ``flow/fill.py`` replaces in
       the GDS
   * - fail
     - lvs (58 minutes, finished after the first record was written): the
       top compared clean (276,351 instances, 63,549 nets, 72 ports, no
       open, short, port or device fault), and only the same gds/wires item
       failed
   * - pass, n/a
     - goals (917 cells per 100,000 cycles, at least 850); record wrote 19
       figures to ``runs/signoff.csv``

Timing: setup and hold are met in func and bist at every corner. The misses:

.. list-table::
   :header-rows: 1

   * - item
     - worst
     - endpoints
     - cause
   * - hold/shift, slow
     - -1.225 ns, ``fr_tx_link[2]`` to ``u_framer_if.pad_tx_link[2]``
     - 17
     - input budgets count from the clk pin edge, while the first registers
       see about 3 ns of tree latency; hold buffers there would break the
       functional setup of the same paths
   * - hold/bscan, slow
     - -1.011 ns, ``fr_rx_data[7]`` to its boundary-scan capture cell
     - 6
     - the same, against the tck pin edge
   * - capacitance, every mode and corner
     - 10.25 pF at ``u_pad_tdo/pad`` and the UTOPIA outputs (limit 10 pF)
     - 12
     - the kit's tri-state pads are characterized to 10 pF, below the
       specification's board load plus the pads' own pins

Static IR drop at the BIST workload, slow corner, fed only from the core
supply pads (``scripts/power_sources.py``):

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - share of 1.08 V
     - limit at the simulated power
   * - VDD
     - 3.81 mV
     - 0.35%
     - 1.6%
   * - VSS
     - 4.59 mV
     - 0.43%
     - 1.6%

The hot spots lie along the central channel and the two pin channels of the
delay-buffer field, as the floorplan expected: the field's macros block
Metal1 to Metal4, so their current and that of the channel logic reach the
ring only through the Metal5 straps and the top-metal mesh. At 1.25 times
the simulated power the worst rail would drop 0.54%, inside the 2% target,
so no hot-spot work was needed and none was done.

.. image:: ir_map_vdd.png
   :width: 240

Maps of the worst drop per bin (dark: none, yellow: worst) are in
``ir_map_vdd.png`` and ``ir_map_vss.png``, made by ``scripts/ir_map.py``
from the run's voltage tables.

Other figures of the layout: clock insertion delay from the clk pad 2.56 to
3.37 ns at every clock pin at the slow corner (``make clock-insertion``,
limit 3.5 ns); all 8 scan chains shift through the final netlist
(``make scan-shift``, 1,426 and 1,427 flops); router DRC markers 0; antenna
violations 0; utilization 55.9% after the ECO.

Density, own measurement on the filled GDS (the kit's density deck in the
run found no marker): Metal1
49.7%, Metal2 40.8%, Metal3 48.3%, Metal4 50.3%, Metal5 50.4%, TopMetal1
49.4%, TopMetal2 43.1% globally, every 800 um window inside its bounds.

After the run, ``flow/finish.tcl`` stopped drawing metal fill into the
database, so the fill lives in the GDS alone; that layout was rebuilt but not
checked again. Not run or not finished: Magic's LVS on the filled GDS had not
ended when this record was written; the kit's extra DRC rules were
left out, as at a release of over 10,000 cells; bond pads are not placed
(the pad cells carry no opening of their own); the hand-off views (LEF,
Liberty) are not built.
