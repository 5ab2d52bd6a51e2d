Placement of the trial netlist
==============================

The full chip (NUM_GROUPS = 2, commit bca4101) was placed on the designed floorplan:
die 2,670 x 4,320 um, core 1,869.12 x 3,519.18 um (1.88:1), standard cells
972,578 um2 with every register counted as its scan flop, macros 2,446,771 um2.
Utilization is 52.8% after global placement and 53.2% after repair and
legalization. Eight scan chains of 1,384 and 1,385 flops were stitched by
location after the first global placement.

.. image:: ima_chip_placed.png
   :width: 240

Worst setup slack at placement, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - func
     - +0.474
     - 0
     - reset release from u_rst_func_sync to the delay-buffer read registers (recovery)
   * - bist
     - +0.474
     - 0
     - the same path

The worst data path before repair ran through the transmit engine's context
update (``u_tx_link``, about 45 logic levels from ``stage_link`` into
``link_cell_q``) at -7.92 ns; buffering and sizing in repair brought it to
+0.05 ns. The delay-buffer read path was -0.41 ns in an earlier run, before the
flow moved the first logic after each macro's read data next to its pins.

Decisions from this run:

- The reset release to the delay-buffer read registers is now the worst path,
  through a chain of about 30 buffers. It is expected to move to a reset tree
  at the clock-tree stage.
- The transmit engine's context update is the deepest logic in the design and
  a candidate for an RTL pipeline stage if the tree or routing cost more than
  0.5 ns.

Not run on this layout: clock tree, hold, routing, parasitic extraction and
the shift and bscan modes' timing (their constraints passed the CI checks).
