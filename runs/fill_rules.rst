The kit's fill rules at every level
===================================

The kit's extra rules (its maximal deck) hold the metal fill of Metal1 to
Metal5 to a least width of 1.0 um and a least space of 0.42 um (rules
``MnFil.a1`` and ``MnFil.b``). ``flow/fill.py`` lays the fill as grid pieces
of up to 4 um, clipped against the drawn wires sized by their clearance; the
sized wires have slanted corners, and some clipped pieces come out notched or
with a neck. The script now checks each metal's fill as the kit's deck reads
it, merged, with pieces that touch at a corner kept apart for the space
check, and drops every piece that a width or space marker touches, until
none is left. All three levels take the same script.

Every layout below was built at commit 213a9a4 with ``FLOW_THREADS=8``
(``make gds``, ``make eco``, ``make ld-gds``), the three side by side.

Pieces dropped
--------------

.. list-table::
   :header-rows: 1

   * - level
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - in all
   * - release 1.0
     - 1,387 of 244,458
     - 457 of 166,583
     - 106 of 183,393
     - 54 of 182,721
     - 2,004
   * - release 1.1
     - 1,651 of 243,467
     - 410 of 163,379
     - 141 of 179,931
     - 36 of 179,341
     - 2,238
   * - derivative
     - 1,445 of 345,590
     - 556 of 255,538
     - 88 of 241,051
     - 66 of 265,576
     - 2,155

Metal1 loses no piece at any level: its pieces inside the cell rows are cut
from each cell's own free room, and those outside keep clear of the rows.
On release 1.1's layout, the step that dropped such pieces before, read
unmerged, dropped 2,253: it also dropped 15 pieces with a hole around a
wire, whose hole's cut line it took for a width fault.

The kit's rules on the whole fill
---------------------------------

``make kit-fill-rules`` (``CHECK_DIR=build/flow`` for release 1.0) and
``make ld-kit-fill-rules`` flatten the fill of the whole die into one cell and
run the kit's runner on it with both decks (``scripts/kit_fill_rules.py``),
in about 70 seconds. The fault runs (``make fault-kit-fill-rules``, ``make
ld-fault-kit-fill-rules``) add one Metal2 piece 0.5 um wide, and each failed
with ``M2Fil.a1 1`` at all three levels.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
   * - release 1.0, filled by the fill script of 612687f (before the change)
     - 2,233: M2Fil.a1 1,004, M2Fil.b 536, M3Fil.a1 352, M3Fil.b 161,
       M4Fil.a1 96, M4Fil.b 33, M5Fil.a1 32, M5Fil.b 19
   * - release 1.0, 213a9a4
     - none
   * - release 1.1, 213a9a4
     - none
   * - derivative, 213a9a4
     - none

Windows at the places of the faults
-----------------------------------

``make kit-drc-window AT="x,y ..."`` (``scripts/kit_drc_window.py``) cuts a
40 um window out of the GDS at each place, with a 30 um margin, and runs both
of the kit's decks on it, flat and without density. Markers that touch the
window count; those on the margin, where the cut opens shapes, judge nothing.
At the 24 places where release 1.0's GDS broke the fill rules (three for each
of M2Fil.a1, M2Fil.b, M3Fil.a1, M3Fil.b, M4Fil.a1, M4Fil.b, M5Fil.a1 and
M5Fil.b):

- release 1.0 filled by the script of 612687f: fill markers in every one of
  the 24 windows, 71 in all (M2Fil.a1 20, M2Fil.b 6, M3Fil.a1 18, M3Fil.b 4,
  M4Fil.a1 8, M4Fil.b 4, M5Fil.a1 8, M5Fil.b 3), and no marker of any other
  rule in a window;
- release 1.0 at 213a9a4: no marker in any window.

The sign-off's DRC with the extra rules
---------------------------------------

The three configurations now have ``extra_rules = true`` (commit e1d977b),
and release 1.0's doubles its time-outs. Each run is ``signoff run
signoff/NAME.toml --only drc -j 4 --out build/signoff/NAME`` on the GDS of
213a9a4.

.. list-table::
   :header-rows: 1

   * - level
     - verdict of the drc check
     - wall time
   * - release 1.0 (``ima_chip.toml``)
     - PASS, 3 of 3 items: 0 shapes of the database missing from the GDS,
       0 cells differ, 863 KLayout rules and density, 0 markers
     - 81.8 minutes, beside release 1.1's run
   * - release 1.1 (``ima_chip_eco1.toml``)
     - PASS, 3 of 3 items, 863 rules and density, 0 markers
     - 93.8 minutes, beside release 1.0's run
   * - derivative (``ima_chip_long_delay.toml``)
     - PASS, 3 of 3 items, 863 rules and density, 0 markers
     - 108.9 minutes, after release 1.0's run and beside release 1.1's and
       then release 1.0's LVS

Each run notes 1,052 markers inside the kit's black boxes where a bond pad
meets its I/O cell (Pad.fR_M2 562, Pad.fR_M3 to Pad.fR_TM1 92 each, Pad.fR_TM2
122), which the sign-off does not count. The extra rules ran in six groups of
one process each; on release 1.0 the front-end group took the longest, about
72 minutes.

Excerpt of release 1.0's run::

    PASS  drc          3 of 3 items passed, 4903 s
            note: not counted: 1052 markers inside black boxes, where a bond pad
            meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
            Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL ima_chip (not signed off): 1 passed; not run: lock, ...

Excerpt of release 1.1's run::

    PASS  drc          3 of 3 items passed, 5626 s
    SIGNOFF PARTIAL ima_chip_eco1 (not signed off): 1 passed; not run: lock, ...

Excerpt of the derivative's run::

    PASS  drc          3 of 3 items passed, 6535 s
    SIGNOFF PARTIAL ima_chip_long_delay (not signed off): 1 passed; not run: lock, ...

The sign-off's LVS on the new fill
----------------------------------

``signoff run signoff/ima_chip.toml --only lvs -j 4`` on release 1.0's GDS of
213a9a4: PASS, 28 of 28 items, 0 opens, 0 shorts, 0 port faults, 283,564
instances, 69,421 nets and 72 ports compared (70 minutes, beside the
derivative's DRC). The same run on release 1.1's GDS
(``signoff/ima_chip_eco1.toml``): PASS, 28 of 28 items, 0 opens, 0 shorts,
286,355 instances, 77,647 nets and 72 ports, the counts of run 12 (63
minutes). The derivative's LVS did not run on the new fill.

What was not run
----------------

No whole sign-off ran on these GDS files. Only the fill script changed: the
stages before the GDS have the inputs of run 12 for release 1.1 and the
derivative (``runs/full_signoff.rst``) and of release 1.0's last layout, and
repeat at ``FLOW_THREADS=8``; on release 1.1's layout the old step dropped
2,253 pieces, as in run 12. The own checks other than the fill checks did
not run again.
