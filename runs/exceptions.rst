Timing exceptions of release 1.0
================================

The constraints of the four modes hold 20 path exceptions (``set_max_delay``,
``set_false_path`` and ``set_multicycle_path``) and 23 lines of case
analysis, 43 lines in all, which is also the sign-off's exception count for
release 1.0 (1199be7). Its exceptions check passed and recorded
``excepted_endpoints`` = 40,520 in ``runs/signoff.csv``, against 21,352 for
the layout of d5bf3c9. ``make exception-endpoints`` breaks that figure down
by exception and mode. The figures below are from its script at 40a98e2, run
on a copy of release 1.0's finished database (``CHECK_DIR`` naming the
copy's folder).

Method
------

``scripts/exception_endpoints.tcl`` reads the finished database and the four
modes at the slow corner through ``read_modes`` of ``flow/scenes.tcl``.
Parasitics are not read, because they do not change which endpoints a path
reaches. While the constraints are read, every exception call is recorded
with its file and line. The delay bounds and the case analysis are applied.
The false and multicycle paths are held back, so that each exception is
counted on all the paths it names and not on what the others leave. The
count of an exception is the number of distinct endpoint pins among the
path ends of

.. code-block:: tcl

   find_timing_paths -path_delay min_max -scenes MODE_slow \
     -group_path_count 100000000 -endpoint_path_count 1 FILTER

where ``FILTER`` is the exception's own ``-from``, ``-through`` and ``-to``
(and their ``rise_`` and ``fall_`` forms). Its ``-setup``, ``-hold``,
``-start`` and ``-end`` are not looked at, so late and early paths count
alike. The timer's path search is used rather than a netlist fan-out because
most exceptions name clocks, and because it follows the case analysis of the
mode. Each mode gets the sum over its exceptions and the number of distinct
endpoints among them. The sum over the four modes is the figure that the
sign-off records, and it comes to 40,520 on release 1.0, equal to the
sign-off's.

The check exits with 1 when an exception reaches no endpoint, when it has an
argument that the script does not read, when an exception line of the
constraint text (the mode's file and the constraint files it sources) was
never called, and when the constraints can't be read. With
``set_max_delay 5 -from [get_ports test_mode]`` appended to a copy of
``func.sdc`` it failed with::

   exception endpoints: func: func.sdc:35              set_max_delay            0  -from test_mode
   exception endpoints: func: func.sdc:35 reaches no endpoint
   exception endpoints: FAIL

and with a bound inside an ``if`` that is not taken and a false path with
the unknown option ``-through_pins`` appended to a copy of ``bist.sdc``::

   exception endpoints: bist: set_max_delay at bist.sdc:44 was not read
   exception endpoints: bist: bist.sdc:47: argument -through_pins of set_false_path is not known here

Endpoints by exception
----------------------

Every bound is ``set_max_delay 10 -ignore_clock_latency`` and every false
path is ``-hold`` alone. A blank cell is a mode whose constraints do not
contain the line.

.. list-table:: Endpoints reached, release 1.0 (1199be7), slow corner
   :header-rows: 1
   :widths: 22 18 30 8 8 8 8

   * - Line
     - Command
     - Paths
     - func
     - bist
     - shift
     - bscan
   * - common.sdc:21
     - bound
     - from ``rst_n``, ``trst_n``
     - 131
     - 131
     - 9,302
     - 132
   * - common.sdc:23
     - false path
     - from ``rst_n``, ``trst_n``
     - 131
     - 131
     - 9,302
     - 132
   * - common.sdc:27
     - bound
     - from the three SPI inputs
     - 11
     - 11
     - 11
     - 11
   * - common.sdc:29
     - false path
     - from the three SPI inputs
     - 11
     - 11
     - 11
     - 11
   * - common.sdc:31
     - bound
     - to ``spi_miso``
     - 1
     - 1
     - 1
     - 1
   * - common.sdc:33
     - false path
     - to ``spi_miso``
     - 1
     - 1
     - 1
     - 1
   * - common.sdc:36
     - bound
     - ``clk`` to ``tck``
     - 13
     - 13
     - 13
     - 19
   * - common.sdc:38
     - bound
     - ``tck`` to ``clk``
     - 7
     - 9
     - 9,187
     - 10
   * - common.sdc:40
     - false path
     - ``clk`` to ``tck``
     - 13
     - 13
     - 13
     - 19
   * - common.sdc:42
     - false path
     - ``tck`` to ``clk``
     - 7
     - 9
     - 9,187
     - 10
   * - utopia_crossing.sdc:2
     - bound
     - ``clk`` to ``utp_clk``
     - 226
     -
     -
     - 226
   * - utopia_crossing.sdc:4
     - bound
     - ``utp_clk`` to ``clk``
     - 163
     -
     -
     - 163
   * - utopia_crossing.sdc:6
     - false path
     - ``clk`` to ``utp_clk``
     - 226
     -
     -
     - 226
   * - utopia_crossing.sdc:8
     - false path
     - ``utp_clk`` to ``clk``
     - 163
     -
     -
     - 163
   * - bist.sdc:35
     - multicycle 2, setup
     - from the 38 framer and UTOPIA inputs
     -
     - 222
     -
     -
   * - bist.sdc:37
     - multicycle 1, hold
     - from the 38 framer and UTOPIA inputs
     -
     - 222
     -
     -
   * - bist.sdc:39
     - multicycle 2, setup
     - to the 19 framer and UTOPIA outputs
     -
     - 19
     -
     -
   * - bist.sdc:41
     - multicycle 1, hold, end
     - to the 19 framer and UTOPIA outputs
     -
     - 19
     -
     -
   * - bscan.sdc:45
     - bound
     - ``tck`` to ``fr_clk_int``, ``utp_clk``
     -
     -
     -
     - 226
   * - bscan.sdc:47
     - false path
     - ``tck`` to ``fr_clk_int``, ``utp_clk``
     -
     -
     -
     - 226
   * - Sum
     -
     -
     - 1,104
     - 812
     - 37,028
     - 1,576
   * - Distinct
     -
     -
     - 544
     - 398
     - 9,328
     - 758

The sums come to 40,520. The sign-off's figure counts an endpoint once for
each exception that reaches it, so every bound and the false path that takes
its hold check count the same endpoints twice. The distinct endpoints of the
four modes add up to 11,028.

Where the endpoints lie
-----------------------

Two pairs of lines in ``shift`` carry 36,978 of the 40,520 (91%).

Lines 21 and 23 of ``common.sdc`` bound ``rst_n`` and ``trst_n`` because
"the reset pins end on reset synchronizers and on the tap". That holds in
``func``, ``bist`` and ``bscan``, where they reach 131 or 132 endpoints. In
test mode the reset synchronizers are bypassed to the pad reset so that the
tester controls it (the crossing entry for ``shift`` in
``signoff/ima_chip.toml``), so in ``shift`` the two pad resets reach 9,299
asynchronous reset pins directly. The count is expected from the design,
although the comment names only the synchronizers and the tap.

Lines 38 and 42 of ``common.sdc`` bound ``tck`` to ``clk`` because "tck to
clk crosses only through synchronizers (mbist start)". In ``shift`` they
reach 9,187 endpoints. One is the MBIST start synchronizer, launched from
``u_tap.mbist_run_tck``. The other 9,186 are ``RESET_B`` pins launched from
the update stage of the ``rst_n`` boundary-scan cell
(``u_bsr.u_rst_n.hold``, clocked by ``tck``). Synthesis of the final freeze
writes a consensus term beside that cell's extest mux, which the case
analysis on extest does not cut, and with the synchronizers bypassed it
reaches every reset pin. The term can't change the reset while extest is 0,
and the crossing entries added in 4d05c14 list the update stage as a reset
crossing. The written reason of lines 38 and 42 does not cover these 9,186
endpoints, so it should name the update stage when the constraints next
change. In the other modes the same lines reach 7 to 10 endpoints, all of
them synchronizers: the MBIST start synchronizer, the reset synchronizers
that the update stage reaches through the same term (6 in ``func`` and
``bscan``, 8 in ``bist``) and, in ``bscan``, the three SPI synchronizers
behind their own cells' update stages.

The UTOPIA lines of ``utopia_crossing.sdc`` give "gray pointers and
two-stage synchronizers" as their reason, and reach more than the
synchronizers. In ``func``, 51 of the 226 endpoints from ``clk`` to
``utp_clk`` and 31 of the 163 the other way are synchronizer flops. Of the
rest, 99 and 71 are registers of the cell buffers' BIST collars, 7 are
address pins of the receive cell buffer's macro, and 69 and 61 are queue,
scheduler and UTOPIA registers (``u_core.u_tx_queue.b_din`` and
``u_core.u_utopia_rx.head`` among them). These endpoints were not examined
further here. The sign-off's crossings check, which judges each crossing by
its own scheme, passed on release 1.0.

The multicycle paths of ``bist.sdc`` reach 222 endpoints from the framer
and UTOPIA inputs and the 19 output ports, which their comments give
``bist_hold`` as the reason for. The ``bscan`` bound from ``tck`` reaches 226
endpoints in the ``fr_clk_int`` and ``utp_clk`` domains, where the comment
names the update stages as the only launch.

Against the first full sign-off
-------------------------------

The breakdown behind 21,352 (d5bf3c9) was not kept. The first full sign-off
(768120c, ``first_full_signoff.rst``) recorded 21,368, and its timing
reports kept the count of each exception, whose sum is that figure.

.. list-table:: Summed endpoints by mode
   :header-rows: 1

   * - Mode
     - 768120c
     - 1199be7
   * - func
     - 978
     - 1,104
   * - bist
     - 784
     - 812
   * - shift
     - 18,176
     - 37,028
   * - bscan
     - 1,430
     - 1,576
   * - All
     - 21,368
     - 40,520

Of the rise of 19,152, 18,372 is lines 38 and 42 of ``common.sdc`` in
``shift``, which went from 1 endpoint each to 9,187. Lines 21 and 23 in
``shift`` went from 9,065 to 9,302 each (474 in all). The rest is spread
over the crossings (the UTOPIA lines from 200 and 137 to 226 and 163, the
SPI inputs from 8 to 11) as the netlist of the final freeze grew. No
exception was added, and the one that widened is the ``tck`` to ``clk``
pair in ``shift``.

Not done here: the fast and typical corners were not counted, and
``set_clock_groups``, which the constraints do not use, would fail the check
rather than be counted.

Release 1.1
-----------

The ECO of release 1.1 keeps the constraints and every exception. On its
layout (``make exception-endpoints`` in the ECO's sign-off, runs 5 and 6 of ``runs/full_signoff.rst``) the sum is 40,676,
156 more than release 1.0's. The whole rise lies in the two ``shift`` pairs
that reach the reset pins: lines 21 and 23 of ``common.sdc`` went from 9,302
to 9,341 endpoints each, and lines 38 and 42 from 9,187 to 9,226. The
difference, 39 a line, is the ECO's registers with a reset: 47 added and 8
removed (``runs/eco1.rst``). Every other line reaches the same endpoints as
in release 1.0.
