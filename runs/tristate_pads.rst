Tri-state pad load
==================

Sign-off's electrical check finds 12 pins over their capacitance limit in
every mode and corner, the pads of ``utp_rx_data[7:0]``, ``utp_rx_soc``,
``utp_rx_clav``, ``utp_tx_clav`` and ``tdo``::

    capacitance/func/slow_1p08V_125C  12 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)

The limit is the end of the pads' delay tables, because the board load lies
above their Liberty ``max_capacitance`` (``[[timing.macro_pin]]``).

What the 0.25 pF is
-------------------

``make tristate-load`` (``scripts/tristate_load.tcl``) reads the layout and
slow-corner parasitics that sign-off extracted and prints the timer's own net
report. For each of the twelve nets the timer sums the pad cell's own pin and
the board load, and the net has no wire, since the port pin lies on the pad's
pin::

    Net utp_rx_clav
     Pin capacitance: 10.2470-10.2505
     Wire capacitance: 0.0000
    Driver pins
     u_pad_utp_rx_clav/pad tristate (sg13g2_IOPadTriOut16mA) 0.2470-0.2505
    Load pins
     utp_rx_clav output port pin 10.0000

The 0.25 pF is the ``capacitance`` of the pad cell's ``pad`` pin in the kit's
Liberty (0.249 pF at the slow corner), which the timer counts on a tri-state
driver because the pin loads the net whenever the driver is off. The 10 pF is
the specification's board load (``set_load 10`` in the constraints).

What the kit offers
-------------------

The pads must stay tri-state: UTOPIA Level 2 shares its receive bus and its
Clav lines among the PHY devices of a port, and IEEE 1149.1 turns ``tdo`` off
outside Shift-IR and Shift-DR. The kit's Liberty decides each candidate at the
slow corner (``sg13g2_io_slow_1p08V_3p0V_125C``):

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - pad cell
     - own pin
     - last table index of its output arcs
     - load with 10 pF on the board
   * - ``sg13g2_IOPadTriOut16mA`` (used)
     - 0.249 pF
     - 10 pF
     - 10.25 pF, over
   * - ``sg13g2_IOPadTriOut30mA``
     - 0.345 pF
     - 10 pF
     - 10.34 pF, over
   * - ``sg13g2_IOPadTriOut4mA``
     - 0.166 pF
     - 10 pF
     - 10.17 pF, over
   * - ``sg13g2_IOPadInOut16mA`` driven as an output
     - 0.272 pF
     - 10 pF
     - 10.27 pF, over
   * - ``sg13g2_IOPadInOut30mA`` driven as an output
     - 0.366 pF
     - 10 pF
     - 10.37 pF, over

Only the kit's plain output pads (``sg13g2_IOPadOut16mA``, ``Out30mA``) have
tables to 30 pF, and they have no enable. Every pad that can release its pin
has its own pin capacitance above zero and tables that end at 10 pF, so no pad
of the kit meets the load, and the row stays in ``signoff/pending`` as a limit
of the kit's characterization. The timer extrapolates 2.5% beyond the table's
end, and the outputs keep their margin.

Clock-to-out into the 10 pF board load
--------------------------------------

At the slow corner, on the layouts that the full sign-offs of commits 7f8ec68
and d5bf3c9 read (``make tristate-load``), the latest arrival at each port
after its launching edge, the pad's own 4.6 ns into the load included. The
figures are those of 7f8ec68; on d5bf3c9 the functional ones are 9.36 to
9.61 ns (``utp_rx_data``), 8.97 ns (``utp_rx_soc``), 7.23 ns (both Clav
lines) and 8.58 ns (``tdo``), and the EXTEST ones 8.58 to 8.90 ns:

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - boundary scan (EXTEST)
   * - ``utp_rx_data[7:0]``
     - 9.90 to 9.96 ns after ``utp_clk`` rises
     - 8.97 to 9.01 ns after ``tck`` falls
   * - ``utp_rx_soc``
     - 10.12 ns after ``utp_clk`` rises
     - 8.99 ns after ``tck`` falls
   * - ``utp_rx_clav``
     - 7.74 ns after ``utp_clk`` rises
     - 9.01 ns after ``tck`` falls
   * - ``utp_tx_clav``
     - 7.93 ns after ``utp_clk`` rises
     - 9.29 ns after ``tck`` falls
   * - ``tdo``
     - 9.03 ns after ``tck`` falls
     - 9.03 ns after ``tck`` falls

Every UTOPIA output is inside the specification's 12 ns clock-to-out, and
``tdo`` inside the 40 ns output delay of the 100 ns ``tck`` period.

Releases 1.0 and 1.1
--------------------

The pending rows of both releases give the figures of their own layouts,
each read by ``make tristate-load`` on the layout and slow-corner parasitics
of its own sign-off (release 1.0: 1199be7; release 1.1: the ECO's
sign-off, ``signoff/ima_chip_eco1.toml``). The ECO leaves the pads, their
drivers and their wires as they were, and the figures are alike:

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - boundary scan (EXTEST)
   * - ``utp_rx_data[7:0]``
     - 7.98 to 9.46 ns after ``utp_clk`` rises
     - 8.24 to 8.38 ns after ``tck`` falls
   * - ``utp_rx_soc``
     - 7.93 ns after ``utp_clk`` rises
     - 8.45 ns after ``tck`` falls
   * - ``utp_rx_clav``
     - 7.74 ns after ``utp_clk`` rises
     - 8.35 ns after ``tck`` falls
   * - ``utp_tx_clav``
     - 7.71 ns after ``utp_clk`` rises
     - 8.50 ns after ``tck`` falls
   * - ``tdo``
     - 8.25 ns after ``tck`` falls
     - 8.25 ns after ``tck`` falls
