Receive latency from the framer bus
===================================

The specification's limit is 11 core cycles from the capture of a cell's last
byte on the framer bus to its write into the receive cell buffer, for a group
with no differential delay on an idle chip. The latency check counted from the
core's copy of the framer input register, one edge later, and ran group 0
alone, so its 10 cycles hid two faults.

Cause
-----

The framer input register captures on ``fr_clk_int``, whose rising edge is a
``clk`` edge, and the core takes its copy at the next one. Counted from the
capture, a cell with the read port to itself takes 11 cycles.

The merge cursor asked for the cell's last word one cycle after the word's
write was presented, from its registered readiness. Reads are granted at most
once in two cycles, so a grant to another group in that cycle or the next held
the read back by two cycles. On an idle chip another group reads word 0 of each
of its filler and ICP cells, and when its cursor steps to a link whose word 0
is already written, the request can fall in those two cycles.

Fix
---

``eco/67-urgent-read.patch`` (release 1.1 and the derivative): the cursor
requests the read of a word of the cell being cut through in the cycle in which
its link makes progress, which is the cycle in which the write is presented.
The delay buffer already holds a read one cycle behind a write to its macro,
so the read is sampled at the same edge as before. The request is urgent until
granted and goes ahead of the round robin without moving it. One grant to
another group in the cycle before delays the request register by a cycle,
which the wait behind the write hides. Words are presented at most once in two
cycles at the framer bus's full rate, so one group at a time has an urgent
read. The merge lag bound of the specification grows from 370 to 439 cycles
with the urgent reads of other groups, still under the 848 cycles of a cell.

Check
-----

``tests/latency`` counts from the edge that captures the last byte in the
framer input register and runs three loads, each from reset:

- ``alone``: group 0 on links 0 and 1, the framer bus serving those two links,
  six cells.
- ``two_groups``: group 1 on links 2 to 7 beside it, 240 cells.
- ``eight_groups``: a copy of the bench that builds the chip with eight groups,
  and groups 1 to 3 on two links each, 240 cells.

With load the bus serves all eight links. Links 0 and 1 keep the first two
slots of each round, the other links take the other six slots in an order drawn
each round and sit out one round in seven, so their cells and their reads pass
group 0's at every phase. The other groups carry filler and ICP cells alone.

.. list-table:: Largest latency in cycles from the capture on the framer bus
   :header-rows: 1

   * - RTL
     - alone
     - two groups
     - eight groups built
   * - release 1.0 (``make latency-release``)
     - 11
     - 13 (4 of 240 cells)
     - 15 (2 cells; 11 cells at 13)
   * - release 1.1 at c858373
     - 11
     - 13 (4 of 240 cells)
     - 15 (2 cells; 11 cells at 13)
   * - release 1.1 with the urgent read (7c8239a, ``make latency``)
     - 11
     - 11 (240 cells)
     - 11 (240 cells)
   * - derivative with the urgent read (7c8239a, ``make ld-latency``)
     - 11
     - 11 (240 cells)
     - 11 (240 cells)

The check without the urgent read is the failing input that shows the check
works, and it also fails with ``+limit=5``. Release 1.0's layout is not
changed, so its miss stays, with its figures, in ``signoff/pending``.

Layout
------

With the urgent read, release 1.1's layout left ``fr_rx_data[6]`` 0.113 ns late
at the slow corner after the fast corner's hold round, behind a ``mux2_1`` that
drives the wire to the framer input register. The slew round, release 1.1's
last stage but one, now also repairs setup by sizing cells up (26e7a5c). That
took hold from four framer inputs in shift at the fast corner (-0.070 ns at
sign-off), and the stage ``eco_rehold`` puts one small delay cell in front of
each of them (3047cd6). Release 1.1's sign-off of run 9 then gives setup
+0.083 ns and hold +0.022 ns (``runs/full_signoff.rst``). The derivative met
timing without a change.

Not covered
-----------

- The bound of one cycle's delay rests on the argument above and on 480 cells
  of simulation at each level. No proof of it was run.
- The sign-off's bench does not see the urgent read: mutant 93 of run 9, the
  urgent flag stuck at 0, survives the bench, and the latency check fails on
  it (12 cycles beside a second group, 15 with eight groups built).
- The argument needs the framer clock at half the core clock. It equals
  ``clk`` only in test mode and during BIST, where no cells are received.
- The check counts ``clk`` edges to the receive cell buffer. The ``utp_clk``
  edges to a poll answered with ``utp_rx_clav`` high are derived in the
  specification and were seen in a separate simulation, not in this check.
