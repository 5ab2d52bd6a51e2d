Bond pads, and the flow's view of the pad nets
==============================================

The pad ring had no bond pads: each pad cell's ``pad`` pin ends in a 70 by
3 um strip on its outer edge, and the ports lay on that strip. The pads
stage now places the flow platform's 70 um bond pad (``bondpad_70x70``) on
the outer pin of each of the 92 pad cells, in the 70 um ring between the
pads and the seal ring, and each port's pin lies on its bond pad's Metal5.
A first build left the pins on TopMetal2, where the bond pad placement puts
them, and sign-off's routing check failed all 72 port nets for a signal
above Metal5. Supply pads get their bond pads too, without ports, because the
netlist has no supply ports. The GDS takes the bond pads' own layout, with
its passivation opening, the metal fill keeps clear of them, and the
netlists leave them out, since they have no cell model.
``scripts/check_floorplan.py`` fails a pad without its bond pad (seen on a
DEF with one removed), and ``runs/ima_chip_pins.csv`` gives each bond pad's
centre.

What changed in timing
----------------------

The first build with bond pads read -2.06 ns of setup after detailed
routing in the flow, while sign-off ``--only slack`` on the same layout
read one miss of -0.86 ns on an unrelated path.

- The flow's extraction gave each port net about 1.5 pF through the bond
  pad's abstract (``trst_n``: 1.62 pF of wire against 0.19 pF of pins),
  which slowed every pad input and output. Sign-off reads these nets, which
  are special nets without wires, with their pin loads alone. The flow now
  drops their sections from its SPEF (``drop_port_nets`` in
  ``flow/scenes.tcl``), and its framer input paths read as sign-off's.
- The miss was in ``bist`` at the slow corner (``u_utopia_tx.u_base_sync.q``
  to ``tcb_group``): the hold rounds did not load ``bist``, so their cells
  broke its setup after ``eco_setup`` had met it. ``bist`` was kept out of
  the repairs because its hold targets lay tens of nanoseconds out of
  reach; with one corner a session they do not (slow +0.13 ns, fast
  +0.07 ns before repair), so every repair session now loads all four
  modes.
- Sign-off's delay calculation gave the ``utp_clk`` tree 0.13 ns more
  latency at the fast corner than the flow's, which left
  ``utp_rx_enb_n`` 0.03 ns short of hold. The fast-corner round keeps 0.15
  ns of hold in hand.
- A fast-corner hold cell left a macro address pin 0.02 ns over its slew
  limit at the slow corner, which the fast session cannot see. The
  fast-corner round now runs before the slow one, and the slow round ends
  with ``repair_design`` and a setup repair.

Result
------

Sign-off ``--only slack,electrical,clocks`` on each build with bond pads:

.. list-table::
   :header-rows: 1

   * - build
     - setup (ns)
     - hold (ns)
     - other misses
   * - bond pads, flow unchanged
     - -0.859 (bist, slow)
     - +0.007 (func, fast)
     - none
   * - port nets dropped from the flow's SPEF
     - -0.329 (bist, slow)
     - -0.029 (func, fast)
     - none
   * - every mode in the repairs, fast hold margin 0.15 ns
     - +0.048
     - +0.055
     - slew 0.618 ns at one macro address pin (limit 0.595)
   * - fast round first, slow round last
     - +0.068
     - +0.055
     - none

The tri-state pads' capacitance, which stands in ``signoff/pending``, is
unchanged in every build.
