Runs
====

Each row is one run of the flow from a clean build of the named commit.
Timing is at the slow corner (1.08 V, 125 C) with 5% derates, the specification's
uncertainty and ideal clocks. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS func / bist (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - std cell area (um2)
   * - trial synthesis, NUM_GROUPS 4
     - 26328e8
     - synthesis
     - +0.09 (estimate)
     - 0
     - -
     - -
     - -
     - -
   * - trial synthesis, NUM_GROUPS 2, 3, 4, 8
     - bca4101
     - synthesis
     - +0.11 (estimate, 2 groups)
     - 0
     - -
     - -
     - -
     - -
   * - placement, NUM_GROUPS 4
     - 26328e8
     - detailed placement
     - +0.569 / +0.569
     - 0
     - -
     - -
     - -
     - -
   * - placement, NUM_GROUPS 2
     - bca4101
     - detailed placement
     - +0.474 / +0.474
     - 0
     - not run
     - not run
     - not run
     - 972,578 (synthesis, scan flops counted)
   * - routed, filled and streamed, NUM_GROUPS 2
     - 768120c
     - GDS, full sign-off
     - met / met (setup and hold, all corners)
     - 0 in func and bist; hold -1.225 shift, -1.011 bscan
     - +0.086 (func, fast corner, flow's own report)
     - 10,535 on derated tracks at global route, none after detailed routing
     - 0 router markers; kit DRC not finished
     - 1,243,000 (movable cells, 55.9% utilization)
   * - routed, repaired one corner a session, NUM_GROUPS 2
     - 02d2dec
     - GDS, full sign-off from a clean checkout
     - +0.135 / +0.135 (setup and hold met in every mode and corner)
     - 0
     - +0.016 (func, fast corner)
     - 9,978 on derated tracks at global route (all edges with free tracks), none after detailed routing
     - 0 router markers; kit DRC and LVS clean
     - 1,246,925 (55.4% utilization, finished)
   * - bond pads, every mode in each repair, NUM_GROUPS 2
     - 7f8ec68
     - GDS, full sign-off from a clean checkout
     - +0.068 / +0.068 (setup and hold met in every mode and corner)
     - 0
     - +0.055 (func, fast corner)
     - 9,168 on derated tracks at global route (all edges with free tracks), none after detailed routing
     - 0 router markers; LVS clean; kit DRC one marker (AFil.g, global Activ density 34.2%), none with the fill of bd46548
     - 1,303,060 (56.3% utilization, finished)
   * - centre channel 240 um, fast-corner hold ECO, NUM_GROUPS 2
     - d5bf3c9
     - GDS, full sign-off from a clean checkout
     - +0.252 / +0.252 (setup and hold met in every mode and corner)
     - 0
     - +0.072 (shift, fast corner)
     - 4,662 on derated tracks at global route (all edges with free tracks), none after detailed routing
     - 0 router markers; kit DRC and LVS clean
     - 1,311,798 (56.4% utilization, finished)
   * - feed at the 12 core pads, 20 um mesh, centre channel 200 um, NUM_GROUPS 2
     - c34454b
     - finish; sign-off power, ir, slack, clocks and electrical
     - +0.125 / +0.125 (flow, finish); sign-off setup +0.132, hold +0.096
     - 0
     - +0.151 (every mode, fast corner, flow's own report)
     - 9,533 on derated tracks at global route (9,168 before), none after detailed routing
     - 0 router markers; kit DRC and LVS not run
     - 56.4% utilization, finished
   * - release 1.0: RTL freeze 0899447, feed at the 12 core pads, 20 um mesh, centre channel 240 um, NUM_GROUPS 2
     - 1199be7
     - GDS, full sign-off from a clean checkout
     - +0.208 / +0.392 (setup and hold met in every mode and corner)
     - 0
     - +0.115 (bscan, fast corner)
     - 16,826 on derated tracks at global route, none after detailed routing
     - 0 router markers; kit DRC and LVS clean
     - 1,333,114 (56.4% utilization, finished)
   * - release 1.1: functional ECO of nine patches on release 1.0's routed database
     - d132743, 4eeed6a
     - GDS, full sign-off (release 1.0 from a clean checkout, then the ECO in it)
     - +0.208 / +0.393 (setup and hold met in every mode and corner)
     - 0
     - +0.113 (bscan, fast corner)
     - incremental; 2,253 nets rerouted, no overflow left after detailed routing
     - 0 router markers; kit DRC and LVS clean
     - 1,339,749 (56.5% utilization, finished; 874 cells added, 352 removed, none moved)

   * - release 1.1: the ECO with balanced chains and the release's setup margin in its repair
     - a1b303b
     - GDS, full sign-off from a clean checkout (release 1.0, then the ECO, in one ``make signoff``)
     - +0.394 / +0.394 (shift +0.259; setup and hold met in every mode and corner)
     - 0
     - +0.113 (bscan, fast corner)
     - incremental; 2,354 nets rerouted, no overflow left after detailed routing
     - 0 router markers; kit DRC (extra rules too) and LVS clean
     - 1,340,464 (56.6% utilization, finished; 931 cells added, 352 removed, none moved)
   * - derivative ima_chip_long_delay: first trial, release 1.1's RTL with the 2048x64 wrapper, centre channel 592 um
     - working tree before c912a38
     - global route
     - -0.344 (read data of the 2048x64 macros)
     - -
     - +0.100
     - 9 tracks
     - -
     - -
   * - derivative: the same, extra width in the edge strips (226 um) and a 240 um centre channel
     - working tree before c912a38
     - global route
     - -1.009
     - -
     - -1.077
     - 14,435 tracks on 7,100 edges, 974 short
     - -
     - -
   * - derivative: first full pass, 65 spare groups, macro clock stations
     - c678020
     - GDS, whole sign-off from a clean checkout (``make signoff-long-delay``)
     - +0.036 / +0.036 (bscan +0.092, shift +1.354)
     - 0
     - +0.077 (shift, fast corner)
     - 13 tracks on 13 edges at global route, none after detailed routing
     - 0 router markers; kit DRC clean; LVS stopped by its 60-minute time-out, clean in a run of its own with the time-out tripled (2c2d834)
     - 1,352,134 (55.0% utilization, finished)
   * - derivative: framer clock mux's clk input at the tap driver's output
     - trial on 82b5cac
     - GDS, ``signoff run --only slack``
     - +0.071 (delay buffer 3's read data) / +0.188 (framer inputs)
     - 0
     - +0.107 (func, fast corner)
     - -
     - -
     - -
   * - derivative: the same input on the trunk net above the tap driver
     - trial on 82b5cac
     - GDS, ``signoff run --only slack``
     - +0.022 (delay buffer 3's read data) / +0.228 (framer inputs)
     - 0
     - +0.140 (func, fast corner)
     - -
     - -
     - -
   * - derivative, release 2.0: input at the tap driver's output, chains ending on their strong buffer
     - 2a4d742
     - GDS, whole sign-off from a clean checkout (``make -j2 signoff``, all three levels)
     - +0.429 (bscan) / +0.630 (func and bist, the framer inputs)
     - 0
     - +0.111 (every mode, fast corner)
     - 6 tracks at global route, none after detailed routing
     - 0 router markers; kit DRC clean; LVS clean with the tripled time-out
     - 1,338,953 (54.9% utilization, finished)
   * - release 1.1 repaired, laid out anew in release 1.0's core and die
     - d1efe3c and 2fc74f5 (run 8)
     - GDS, whole sign-off from a clean checkout
     - +0.230 / +0.230 (bscan +0.287, shift +1.372)
     - 0
     - +0.083 (bscan, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; electrical fails on one macro address pin's slew (0.621 ns, limit 0.595)
     - 1,446,316 (58.1% utilization, finished)
   * - release 1.1 repaired, with the slew round ``eco_slew``
     - c858373 (run 8)
     - GDS, whole sign-off from a clean checkout
     - +0.230 / +0.230 (bscan +0.287, shift +1.372)
     - 0
     - +0.083 (bscan, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open
     - 1,446,334 (58.1% utilization, finished)
   * - derivative repaired, in release 2.0's core and die
     - 2fc74f5 (run 8; its finished DEF equals c858373's)
     - GDS, whole sign-off from a clean checkout
     - +0.337 (bscan) / +0.471 (func and bist)
     - 0
     - +0.087 (func and bscan, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean with the tripled time-out; only the tri-state load open
     - 1,449,354 (56.0% utilization, finished)
   * - release 1.1 with the urgent read, crossings of the ``rst_n`` cell not listed
     - 26e7a5c (run 9, first attempt)
     - GDS, sign-off stopped after crossings failed
     - -
     - -
     - -
     - -
     - crossings fail (the consensus path of the ``rst_n`` cell)
     - -
   * - release 1.1 with the urgent read, the crossings listed again
     - b5298e4 (run 9, second attempt)
     - GDS, sign-off stopped after slack failed
     - +0.057 / +0.057 (our timing)
     - 0
     - -0.070 (shift, fast corner, four framer inputs)
     - -
     - slack fails on hold
     - -
   * - release 1.1 with the urgent read and ``eco_rehold``
     - 3047cd6 (run 9)
     - GDS, whole sign-off
     - +0.083 / +0.083 (bscan +0.101, shift +0.835)
     - 0
     - +0.022 (shift, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open; clock insertion 3.506 ns at 55 pins (own check)
     - 1,450,812 (58.2% utilization, finished)
   * - derivative with the urgent read
     - 2e41186 (run 9)
     - GDS, whole sign-off
     - +0.132 (bscan) / +0.432 (func), +0.426 (bist)
     - 0
     - +0.115 (every mode, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; tri-state load and the antenna check's tool row open
     - 1,458,095 (56.0% utilization, finished)
   * - release 1.1 with the three repairs after run 9 and ``cts_chain``
     - f49ad10 (run 10)
     - GDS, whole sign-off
     - +0.124 / +0.124 (bscan +0.216, shift +0.937)
     - 0
     - +0.071 (func and bscan, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS not judged (extraction past its 60-minute time-out); only the tri-state load open; clock insertion 2.844 to 3.349 ns
     - 1,471,341 (58.5% utilization, finished)
   * - derivative with the three repairs after run 9
     - f49ad10 (run 10)
     - GDS, whole sign-off stopped by the out-of-memory killer, the rest in partial runs
     - +0.156 (bscan) / +0.252 (func and bist)
     - 0
     - +0.115 (every mode, fast corner)
     - -
     - 0 router markers; antenna passes; LVS not run; tri-state load open
     - -
   * - release 1.1, sign-off again on run 10's layout
     - c0657a1 (run 11)
     - GDS, whole sign-off
     - +0.124 / +0.124 (bscan +0.216, shift +0.937)
     - 0
     - +0.071 (func and bscan, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open
     - 1,471,341 (58.5% utilization, finished)
   * - derivative, whole sign-off on run 10's layout
     - 4d86f11 (run 11)
     - GDS, whole sign-off
     - +0.156 (bscan) / +0.252 (func and bist)
     - 0
     - +0.115 (every mode, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open
     - 1,448,916 (55.9% utilization, finished)
   * - release 1.1 with the disabled group's idle cells and the waiting-cell cap
     - b31fbc8, layout of c43c0d3 (run 12)
     - GDS, whole sign-off
     - +0.021 / +0.021 (bscan +0.062, shift +0.742)
     - 0
     - +0.018 (shift, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open; clock insertion 2.532 to 3.338 ns
     - 1,471,996 (58.5% utilization, finished)
   * - derivative with the disabled group's idle cells and the waiting-cell cap
     - 52312b0, layout of c43c0d3 (run 12)
     - GDS, whole sign-off
     - +0.389 (bscan) / +0.334 (func and bist)
     - 0
     - +0.162 (every mode, fast corner)
     - -
     - 0 router markers; kit DRC clean; LVS clean; only the tri-state load open; clock insertion 3.516 ns at 62 pins, over the 3.5 ns limit
     - 1,468,210 (56.1% utilization, finished)

Bench and mutant runs
---------------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - chip bench, seven runs
     - 6d348e7
     - workload, delay and bist fail (cells corrupted at start-up, a stalled group, a full receive share)
   * - chip bench after the five RTL fixes
     - 8dc0a9c
     - all seven pass; workload 917 cells per 100,000 cycles, no loss
   * - mutants
     - 8dc0a9c
     - 20 of 30 and 10 of 20 caught (26 and 14 needed)
   * - mutants after better tests
     - 768120c
     - 26 of 30 and 15 of 20 caught
   * - derivative: mutants after the late start in lods and the write-through model
     - b2ccc84 (2a4d742 in the release run)
     - 28 of 30 and 18 of 20 caught; 23 in ``lods``, 29 in ``bist_stopped``
   * - derivative: ``lods`` with the specification's exact lag (``make ld-late-start-exact``)
     - b2ccc84
     - fails, a listed miss: 10 of 24 reads of a link 289 cells late from the start give 289 or 290, the rest 288
   * - mutants of the repaired release 1.1 and derivative
     - d1efe3c (run 8)
     - 28 of 30 and 16 of 20 caught at both levels; 5, 8, 91, 94, 108 and 109 survive
   * - mutants of release 1.1 with ``eco/71`` and ``eco/72``
     - b31fbc8 (run 12)
     - 27 of 30 and 15 of 20 caught; 0, 4, 8, 91, 93, 95, 103 and 108 survive

Records
-------

- `trial_synthesis.rst`: cell counts and the choice of NUM_GROUPS.
- `placement_trial.rst`: the placed trial netlist, its worst paths and what changed.
- `bench_faults.rst`: the faults the chip bench found in the RTL and their fixes.
- `closure.rst`: the pin-channel congestion and the wider centre channel, and the hold ECO after the slow round.
- `tristate_pads.rst`: the tri-state pads' load, what the kit offers, and their clock-to-out.
- `first_full_signoff.rst`: the first whole sign-off run of the routed chip, its misses and the IR drop with its hot-spot maps.
- `hold_closure.rst`: the shift and bscan hold misses, the one-corner sessions and the forwarded clock.
- `bond_pads.rst`: the bond pads, the flow's view of the pad nets and the repairs in every mode.
- `full_signoff.rst`: the whole sign-off, run by ``make signoff`` from clean checkouts.
- `eco1.rst`: the functional ECO of release 1.1 on release 1.0's routed database, its trials, goals and figures.
- `exceptions.rst`: the endpoints under each timing exception of every mode.
- `power_virus.rst`: the feed from the twelve core pads, the hot spots of the BIST workload before and after, what changed in the grid and the tree, the window in which all twelve macros run, and power and drop over each of the five stretches of concurrent access at every level.
- `long_delay_first_pass.rst`: the derivative's first whole sign-off and own checks, its failures by class, its figures and hot spots.
- `long_delay_checks.rst`: the derivative's own checks and a bad input that each fails on.
- `long_delay_release.rst`: release 2.0 of the derivative from one clean ``make -j2 signoff`` of all three levels, its verdicts, own checks, framer trials, figures, views and the releases' unchanged hashes.
- `rtl_repairs.rst`: the twelve repairs of release 1.1 and the derivative, their causes, mends and the bench checks that fail without them, and what those checks leave open.
- `fill_rules.rst`: the metal fill kept to the kit's fill rules at every level, the fill pieces dropped, the kit's rules on the whole fill and in windows at the faults' places, and the sign-off's DRC with the extra rules at each level.
