Own checks of the derivative
============================

The derivative ``ima_chip_long_delay`` runs release 1.1's own checks from
``long_delay/checks.mk``. ``make ld-own-checks`` runs every check to its end
and writes a status line for each, and ``make ld-faults`` runs each check once
on a copy of its input with one fault, which the check must fail with its own
failing line. Both write under ``build/ld-checks`` alone. The layout checks run
inside the derivative's copy of the scripts (``build/long_delay/scripts``), so
that they read its setup and constraints, and a missing input fails a check
without being built by it.

The runs below are of the checks as committed in 66e6a9e, on a finished
layout of the derivative that preceded its first full pass (its figures
differ from that pass's in the clock insertion and the clock-to-out, which
``runs/long_delay_first_pass.rst`` gives for the pass's own layout).

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Input
     - Content
   * - sources
     - ``build/long_delay/src`` (``make ld-src``, patches 10 to 90 of
       ``long_delay/src``, the bench patches 50 to 65 included)
   * - finished layout
     - ``build/long_delay/finish`` (``finish.def`` sha256 0fecc01b), 65 spare
       groups, die 3,070 x 5,330 µm, and its GDS with seal ring and fill,
       copied to ``build/ld-checks/final`` with the scripts that built it, so
       that a later layout run cannot change them during the checks
   * - sign-off output
     - the layout and slow-corner parasitics of ``signoff run
       signoff/ima_chip_long_delay.toml --only slack,electrical`` on the same
       ``finish.def``, copied to ``build/ld-checks/signoff_out``, since the
       whole sign-off (``build/signoff/ima_chip_long_delay``) has not run

``make ld-own-checks LD_CHECK_DIR=build/ld-checks/final
LD_CHECK_SCRIPTS=build/ld-checks/final/scripts`` took 12 minutes and passed 13
of its 14 checks. The tri-state check failed on the missing sign-off output::

    ld-tristate-load: no build/signoff/ima_chip_long_delay/layout/final.odb

and passed when given the sign-off output above (``LD_SIGNOFF_OUT``).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check (target)
     - Input
     - Result
   * - clock insertion (``ld-clock-insertion``)
     - finished layout
     - pass: 11,314 clock pins of ``clk`` in func and bscan, 11,869 in bist
       and 11,896 in shift, 2.259 to 3.437 ns at the slow corner (limit
       3.5 ns). The constraints set no slew limit on clock paths, so no slew
       is read, as in release 1.1.
   * - exception endpoints (``ld-exception-endpoints``)
     - finished layout
     - pass: 40,972 endpoints summed over 20 exception lines (release 1.1:
       40,676), each exception reaching at least one
   * - scan shift (``ld-scan-shift``)
     - final netlist
     - pass: 8 chains of 1,485 and 1,486 flops, 11,882 scan flops, the 65
       spare flops all on the chains; two-state from 4 seeds with ``utp_clk``
       held low and high, four-state from an unknown start
   * - BIST escape (``ld-bist-escape``, ``ld-bist-escape-netlist``)
     - sources, final netlist
     - pass on both: the March takes 23,400 cycles (at least 23,040), fail
       bits 000 with ``utp_clk`` stopped and the select free, 500 with the
       select held on the stopped clock
   * - four-state reset (``ld-fourstate``, ``ld-fourstate-final``)
     - sources, final netlist
     - pass on both: 22 output pads, 12 of them tri-state, none unknown after
       reset with the clocks running or stopped
   * - boundary scan from random start states (``ld-bscan-random``,
       ``ld-bscan-random-final``)
     - sources, final netlist
     - pass: 32 of 32 seeds on the sources, 4 of 4 on the final netlist, with
       ``doc/ima_chip_long_delay.bsdl``
   * - receive latency (``ld-latency``)
     - sources
     - pass: 10 cycles for each of 6 cells (limit 11), CHIP_ID read as
       0x1A1A0002
   * - pin list (``ld-pin-list``)
     - finished layout
     - pass: 92 pads (13 south, 39 east, 8 north, 32 west) equal to
       ``runs/ima_chip_pins.csv`` in edge, position, signal, pad, cell,
       orientation and bond pad offset. The coordinates follow the larger
       die and are not compared.
   * - views (``ld-views``)
     - finished layout
     - pass: 17 files
   * - tri-state clock-to-out (``ld-tristate-load``)
     - sign-off output
     - pass: 7.48 to 8.62 ns after ``utp_clk`` (limit 12 ns), ``tdo`` 8.15 ns
       after ``tck`` falls, 8.36 to 8.62 ns after ``tck`` falls in EXTEST
   * - feed points (``ld-check-feed``)
     - finished layout
     - pass: 12 core sources of ``signoff/ima_chip_long_delay.toml``, each
       within 80 µm of its pad

Faulty inputs
-------------

Each fault is made at run time by ``scripts/long_delay_faults.py``,
``scripts/long_delay_faults.tcl`` or a ``sed`` line in ``long_delay/checks.mk``,
under ``build/ld-checks/faults``. The failing line is the one that the target
looks for in the check's output, and the passing line is that of the same check
on the unchanged input. ``make ld-faults`` on the finished layout took 10
minutes, and every fault failed its check. The tri-state fault failed there on
the missing sign-off output and was run again with ``LD_SIGNOFF_OUT``.

.. list-table::
   :header-rows: 1
   :widths: 14 24 31 31

   * - Check
     - Fault
     - Failing line
     - Passing line
   * - clock insertion
     - ``clk_trunk_station_south`` on ``sg13g2_inv_1`` instead of
       ``sg13g2_inv_16``
     - ``clock insertion: func: 11314 clock pins of clk, 3.737 to 4.866 ns``,
       every pin over the limit
     - ``clock insertion: func: 11314 clock pins of clk, 2.259 to 3.437 ns``
   * - exception endpoints
     - ``set_false_path -to`` the data input of the spare flop of group 0
     - ``exception endpoints: func: func.sdc:34 reaches no endpoint``
     - ``exception endpoints: PASS``
   * - scan shift
     - scan input of ``u_core.u_spare_cells.u_group[0].u_spare_group.u_flop``
       tied low
     - ``scan chains: \u_core.u_spare_cells.u_group[0].u_spare_group.u_flop:
       scan input tied to 1'b0``
     - ``spare flops: 65, in chains: 65``, ``scan shift: every check passed``
   * - BIST escape
     - bench copy that expects fail bits 400 with port B stopped
     - ``fail bits 500, 400 expected with port b of the cell buffers never
       clocked``
     - ``fail bits 500``, ``bist escape: every check passed``
   * - four-state, rtl
     - ``utp_rx_clav_oe`` left out of the reset of ``ima_utopia_rx``
     - ``u_pad_utp_rx_clav enable is x`` (6 unknown outputs in 1000 checks with
       the clocks running, 1005 in 2000 with them stopped)
     - ``FOURSTATE PASS``, both runs
   * - four-state, netlist
     - ``RESET_B`` of ``u_core.u_utopia_rx.utp_rx_clav_oe`` tied high
     - ``u_pad_utp_rx_clav enable is x`` (1000 unknown outputs in 2000 checks
       with the clocks stopped)
     - ``FOURSTATE PASS``, both runs
   * - boundary scan
     - the derivative's BSDL file with the ports of cells 0 and 1 swapped
     - ``CHECK FAILED round 3: cell 0 (fr_rx_data[6]) captured 1, pin at 0``
     - ``BENCH PASS`` for every seed
   * - receive latency
     - a budget of 9 cycles, one below the measured latency
     - ``latency 10 cycles above the limit of 9``
     - ``LATENCY PASS 10 cycles (limit 11)``
   * - pin list
     - ``u_pad_tck`` and ``u_pad_tdo`` swapped with their bond pads
     - ``pin order: position 0: signal tdo, tck expected``
     - ``pin order: 92 pads ... equal to runs/ima_chip_pins.csv``
   * - views
     - constraints without ``bscan.sdc``
     - ``views: .../ima_chip_bscan_slow.lib was not written``
     - ``views: 17 files``
   * - tri-state clock-to-out
     - ``set_load 40`` on every output
     - ``clock to out: 11 ports over the limit`` (``utp_rx_data[0]`` at
       14.04 ns)
     - ``clock to out: every utopia output within 12 ns``
   * - feed points
     - the first VDD feed point moved 200 µm east
     - ``feed check: VDD source TopMetal2 (2981.0, 1113.0) lies on no VDD
       wire of that layer``
     - ``feed check: 12 core sources``
   * - BSDL
     - the derivative's file with release 1.0's part number 0xA1A8
     - ``bsdl: the IDCODE differs from the RTL's``
     - ``bsdl: doc/ima_chip_long_delay.bsdl matches the generator, the RTL and
       the BSDL checker``

IDCODE and BSDL
---------------

``doc/ima_chip_long_delay.bsdl`` is written by ``scripts/bsdl.py`` (``make
bsdl-ld``) from the interface manual and the pin list, with the entity name
``ima_chip_long_delay`` and the part number 0xA1A9, so its IDCODE_REGISTER
holds 0x1A1A9001. ``doc/ima_chip.bsdl`` is written byte for byte as before.
``make bsdl-check-ld`` compares the file with the generator's output, compares
its cells, instruction codes and IDCODE with the derivative's RTL
(``ima_bsr.sv``, ``ima_tap.sv``) and its IDCODE with the one that the
derivative's bench expects, and runs UrJTAG's BSDL checker. It passed.

The IDCODE is checked as in release 1.0. The bench compares the chip's answer
with its own constant after ``trst_n``, after the IDCODE instruction and after
each reset (``+test=bscan``, ``+test=resets``), and the BSDL check compares the
file's IDCODE_REGISTER with the RTL's. The bench reads the BSDL file only for
the order and kinds of the boundary-scan cells, which the derivative shares with
``ima_chip``, so a wrong IDCODE in the file is caught by the BSDL check and not
by the bench. ``tests/bscan_random/run.sh`` takes the BSDL file that the design
description's bench data names.

Before the bench patches, the derivative's bench still expected release 1.1's
IDCODE, and every seed of ``ld-bscan-random`` failed on it alone (32 of 32,
``CHECK FAILED idcode 1a1a9001`` and ``idcode by instruction 1a1a9001``).

What is open
------------

- The tri-state check reads the output of the derivative's whole sign-off,
  which has not run. Its figures above come from the partial run on the same
  layout.
