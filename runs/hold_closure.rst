Hold closure in shift and bscan
===============================

The first full sign-off (commit 768120c, ``first_full_signoff.rst``) missed
hold on 17 framer inputs in shift (-1.225 ns, slow corner) and on 6 framer
inputs into their boundary-scan capture cells in bscan (-1.011 ns), while
the flow's own reports showed both modes met.

Cause
-----

Two faults worked together.

The flow timed the slow and fast corners in one session. In such a session
the slow scenes saw about 1 ns less clock latency behind the framer clock
multiplexer than a session with one corner loaded, which is how sign-off
times. On the same database, ``fr_tx_link[2]`` to its first register in
shift read -0.40 ns with both corners loaded and -1.17 ns with the slow
corner alone (sign-off: -1.22 ns). The hold repair therefore stopped short
on every input path, and the flow's fr_clk budget in func was also wrong
(+1.76 ns against +0.08 ns with one corner).

The forwarded clock ``fr_clk`` left late. The tree builder took the input of
the fr_clk pad's boundary-scan output mux for a sink and hung it on a leaf,
1.3 ns below the root of ``fr_clk_int``, and that ``mux2_1`` drove 0.7 mm of
wire to the pad. Framer inputs are budgeted against fr_clk at the pin in
func and against the clk pin in shift, so every nanosecond on the way out
was lost from the func setup window of the very paths that shift hold
needs to lengthen. The window was negative: func setup allowed at most
2.81 ns from the pin to the register, and shift hold needed at least 2.99
ns.

Fix
---

- ``flow/setup.tcl`` reads one corner a session (``FLOW_CORNER``, slow by
  default), and ``flow/scenes.tcl`` defines the modes at that corner only.
  Setup and hold are repaired at the slow corner, and a new stage,
  ``eco_fast``, repairs the fast corner's hold misses on the routed
  database. ``make stage-timing`` and ``make clock-insertion`` run one
  session per mode and corner.
- ``flow/cts.tcl`` moves the boundary-scan mux input onto the root net of
  the ``fr_clk_int`` branch through one ``buf_16``, removes the four tree
  cells that drove only that pin, and places the mux, now ``mux2_2``, at
  the core edge beside the pad.

Result
------

Sign-off ``--only slack,electrical,clocks`` on the rebuilt layout (the
commit that adds this record), against the first full sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - 768120c
     - after the fix
   * - fr_clk at its pin, func, slow
     - 11.41 ns
     - 9.16 ns
   * - worst func setup on a framer input, slow
     - +0.027 ns
     - +0.135 ns
   * - worst shift hold on a framer input, slow / fast
     - -1.225 / -0.624 ns
     - +0.387 / +0.073 ns
   * - worst bscan hold on a boundary-scan capture cell, slow
     - -1.011 ns
     - +0.774 ns
   * - worst setup, every mode and corner
     - +0.027 ns
     - +0.135 ns (func and bist, slow)
   * - worst hold, every mode and corner
     - -1.225 ns
     - +0.016 ns (func, fast)
   * - clock insertion from the clk pad, slow
     - 2.56 to 3.37 ns
     - 2.51 to 3.24 ns
   * - hold cells in the finished layout
     - 6,450
     - 6,117
   * - placed cells, fill, taps and antenna diodes aside
     - 61,802
     - 60,373

The repairs at one corner inserted 2,983 hold cells at placement (700 of
the misses were the delay buffers' SRAM inputs, whose data-in hold is about
1 ns at the slow corner), 209 at the slow corner and 2,051 at the fast
corner on the routes, and fewer in all than the mixed sessions had. The
``slack`` pending rows for shift and bscan are removed. The electrical
misses on the tri-state pads are unchanged.
