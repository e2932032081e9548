Runs
====

Each row is a run that decided something. The records beside this file give
the tool's lines, the diagnosis and the figures before and after. A dash
means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area
   * - ``synth-taps12-stock`` (`synthesis.rst`)
     - before 56b9abb
     - synthesis
     - -3.0 (after electrical repair, before placement)
     - -
     - -
     - -
     - -
     - 51,377 cells
   * - ``synth-taps12-speed`` (`synthesis.rst`)
     - 454a037
     - synthesis
     - -0.8 (after electrical repair, before placement)
     - -
     - -
     - -
     - -
     - 105,114 cells, 0.637 mm2 of cells
   * - ``synth-taps10-speed`` (`synthesis.rst`)
     - 119b3c4
     - synthesis
     - not measured
     - -
     - -
     - -
     - -
     - 91,332 cells, 0.560 mm2 of cells
   * - ``ci-119b3c4`` (`placement.rst`)
     - 119b3c4
     - global placement, repair outside CI
     - -0.028 (-2.68 before timing repair)
     - -0.09
     - -
     - -
     - -
     - 91,332 cells, utilization 45.02%
   * - ``bench-119b3c4`` (`bench.rst`)
     - 119b3c4
     - RTL bench and mutants
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs pass
   * - ``trial-4c511fe`` (`trial_route.rst`)
     - 4c511fe netlist, hooks of 2e18e50
     - global routing, stopped by GRT-0116
     - -0.028 placed, -0.085 after the tree (shift path from ``scan_in``)
     - -0.136 placed
     - +0.050 after the tree's repair
     - 393 congested cells, 378 with no capacity
     - -
     - 138,811 instances after placement repair
   * - ``scan-4c511fe`` (`scan_and_reset.rst`)
     - 4c511fe
     - scan flush and four-state check on the placed netlist
     - -
     - -
     - -
     - -
     - -
     - chains 0, 1, 6, 7 failed; ``scan_out`` 1 and 5 unknown
   * - ``flow-0c0b595`` (`placement.rst`)
     - 0c0b595 (RTL of d633930)
     - placed stage
     - -0.036
     - -0.127
     - -
     - -
     - -
     - 90,508 cells, 0.558 mm2; 136,181 instances, utilization 47% after repair
   * - ``flow-d9f12ed`` (`routing.rst`)
     - d9f12ed
     - global routing, repair; stopped in the antenna margin hook
     - -0.161 after the tree, -0.119 after global routing
     - -1.2 after global routing
     - +0.050 after the tree, met after global routing
     - 0 (82 before d9f12ed)
     - -
     - utilization 48.07% after the tree
   * - ``ci-0644241``
     - 0644241
     - CI: bench, coverage, mutants, placed stage, scan flush, four-state
     - as ``flow-0c0b595``
     - -
     - -
     - -
     - -
     - all passed
   * - ``flow-9b03973`` (`routing.rst`)
     - 9b03973
     - detailed routing, stopped after iteration 2
     - as ``flow-d9f12ed``
     - -
     - -
     - 0
     - 22,311 after iteration 2 (mostly met1 shorts at small cells' pins)
     - -
   * - ``ci-9b03973``
     - 9b03973
     - CI: bench, coverage, mutants, placed stage, scan flush, four-state
     - as ``flow-0c0b595``
     - -
     - -
     - -
     - -
     - all passed
   * - ``flow-d42`` (`routing.rst`)
     - 17c3d65 with placement density 0.42
     - global routing and its repair
     - -0.038 placed, -0.49 after global routing
     - -
     - -
     - 0
     - -
     - logic over 1.53 mm2 of the band
   * - ``flow-d35`` (`routing.rst`)
     - 17c3d65 with placement density 0.35
     - global routing and its repair; detailed routing stopped in iteration 1
     - -0.073 placed, -0.17 after global routing
     - -1.137 placed
     - -
     - 0
     - 40,214 after iteration 0
     - logic over 1.61 mm2 of the band
   * - ``grt-83c681f`` (`routing.rst`)
     - 83c681f (met1 adjustment 0.7)
     - global routing; its repair stopped with GRT-0183
     - -1.615 before repair, -0.459 when it stopped
     - -
     - -
     - 0
     - 11,314 after iteration 1 in a scratch route without repair
     - -
   * - ``ci-83c681f``
     - 83c681f
     - CI: bench, coverage, mutants, placed stage, scan flush, four-state
     - -0.073 placed (as ``flow-d35``)
     - -1.137 placed
     - -
     - -
     - -
     - all passed in 61 minutes; bench check 17 of 17 items
