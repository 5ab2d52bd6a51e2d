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

Records
-------

- `trial_synthesis.rst`: cell counts and the choice of NUM_GROUPS.
- `placement_trial.rst`: the placed trial netlist, its worst paths and what changed.
- `bench_faults.rst`: the faults the chip bench found in the RTL and their fixes.
