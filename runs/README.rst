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
   * - ``flow-c4fa402`` (`routing.rst`)
     - c4fa402 to d0618a3
     - GDS: detailed route (six rounds), ECO route and one antenna round
     - +1.166 (ECO stage, OpenRCX in the editing session; see ``signoff-46606d1``)
     - 0
     - -0.113 (same)
     - 0
     - 16 router markers after the route, 0 after the ECO; 24 antenna nets
     - 697,630 um2 of cells, 4.06 m of wire
   * - ``signoff-46606d1`` (`routing.rst`)
     - 46606d1
     - whole sign-off run on ``flow-c4fa402``, both modes, three corners
     - +0.031 (func, ss)
     - 0
     - -0.024 (func, tt; one path from ``scan_in[1]``)
     - 0
     - DRC and LVS pass; 24 antenna nets; 468 slew, 3 load and 3 port-buffer misses
     - 697,634 um2 of cells; 104.5 mW; drop 0.26%
   * - ``flow-69e9b64`` (`routing.rst`)
     - e4b715b, 69e9b64
     - GDS: ECO with edits, repair and two antenna rounds on the route of ``flow-c4fa402``
     - +0.024 before the ECO's repairs (kit's maximum RC, own session)
     - 0
     - +0.016 before the repairs; 98 hold buffers added
     - 0
     - 0 router markers; 1 antenna net (122 after the repairs)
     - 766,384 um2 of cells with taps and diodes, utilization 48.80%
   * - ``signoff-69e9b64`` (`routing.rst`)
     - 69e9b64
     - whole sign-off run on ``flow-69e9b64``, both modes, three corners
     - +0.007 (func, ss)
     - 0
     - +0.026 (func, ff)
     - 0
     - DRC and LVS pass; 1 antenna net; slew over 1.0 ns on SRAM data inputs, 1 load miss
     - 709,180 um2 of cells; 104.9 mW; drop 0.26%
   * - ``cts-clock-3`` (`clock_tree.rst`)
     - 57022a6
     - clock trees on the placement of ``flow-0c0b595``, tree built by the hook
     - -0.100 after the tree's repair (``scan_in[6]``, flow constraints)
     - -
     - +0.063 after the repair, 19 hold buffers
     - -
     - -
     - ``core_clk`` insertion 3.135 ns, skew 0.457 ns at the slow corner (estimated wires)
   * - ``signoff-rtl-73ccef0`` (`replay.rst`)
     - 73ccef0
     - RTL checks after the replay correction
     - -
     - -
     - -
     - -
     - -
     - bench 17 of 17, ``replay_return`` 15 of 15 (5 of 15 failed on 0822011); coverage 99.8% / 99.1%; mutants 27 of 30, 18 of 20
   * - ``ci-76a6f66`` (`ci.rst`)
     - 76a6f66
     - CI: RTL checks beside the flow through global placement
     - -
     - -
     - -
     - -
     - -
     - 1,364 s on seven cores (68 minutes before); about 1,052 s with the placed checks beside each other
   * - ``flow-drivers`` (`sram_pins.rst`)
     - 8a00217, 76a6f66
     - detailed route (frozen netlist of ``flow-0c0b595``, SRAM pin drivers, new ``core_clk`` tree)
     - +0.185 on the route (own extraction, kit's maximum RC); 0.000 at global routing (estimated)
     - -
     - -0.057 on the route, before the ECO's repair
     - 0
     - 0 router markers after 9 rounds (49 min); 72 antenna nets before the ECO
     - 2,332 diodes; SRAM input slew 0.115 ns; ``core_clk`` 3.034 ns, skew 0.515 ns (slow, extracted)
   * - ``flow-b46a8f7`` (`clock_tree.rst`)
     - 774548e, b46a8f7
     - detailed route of the present RTL and flow (placement at 774548e); stopped in the ECO
     - -0.340 on the route before the ECO's repair (own extraction, kit's maximum RC); -0.650 after the repair at global routing, +0.175 after the tree's repair (estimated)
     - -
     - +0.056 on the route before the ECO's repair
     - 0
     - 0 router markers after 8 rounds (51 min); 82 antenna nets before the ECO's rounds
     - 92,402 cells at synthesis; 1,815 diodes at global routing; ``core_clk`` 3.151 ns, skew 0.479 ns; ``rx_fclk`` 2.203 ns, skew 0.179 ns (slow, estimated wires); utilization 48.28%
   * - ``flow-0a6db1d`` (`setup.rst`)
     - 0a6db1d
     - ECO on the route of ``flow-b46a8f7``; stopped by DRT-1231 in its router
     - -0.340 before the ECO's repair, -0.026 after it (``y_i[14]``, 10 endpoints)
     - -0.1 after the repair
     - +0.056 before the repair
     - -
     - router stopped in its first pass
     - test clock mux on ``mux2_8``
   * - ``flow-46d12c4`` (`setup.rst`)
     - 46d12c4
     - ECO with useful skew; stopped by 2,042 router markers after a retry in the same session
     - +0.109 after the repair (212 flops behind 36 ``clkbuf_8``)
     - 0.0 after the repair
     - +0.056 after the repair
     - -
     - 2,042 markers, unchanged from round 8 to 64
     - -
   * - ``flow-a56e706`` (`setup.rst`)
     - a56e706
     - ECO with useful skew, the router in sessions of its own, two antenna rounds
     - +0.109 after the repair (own extraction on unchanged nets)
     - 0.0 after the repair
     - +0.056 after the repair
     - -
     - 0 markers after the second routing session; antenna rounds from 85 nets to 3
     - 69 instances added in the edits and repair, 123 diodes in the rounds' second steps
   * - ``signoff-006567c`` (`setup.rst`, `clock_tree.rst`)
     - 006567c (flow of a56e706)
     - whole sign-off run on the final database of ``flow-006567c``: SIGNOFF FAIL
     - -0.114 (func, slow corner, 12 endpoints)
     - -0.595
     - met at every corner
     - -
     - 0 (router); antenna passes
     - clock-pin slew 236.85 ps at the typical corner on 1,958 pins; 69 slew pins over 1.0 ns; 916 supply pins on no net; ``core_clk`` skew 0.886 ns (project report)
   * - ``cts-clock-4`` (`clock_tree.rst`)
     - 619083d (tree only)
     - clock trees, 256 ``clkbuf_16`` leaves of 16 or 17 registers
     - +0.185 after the tree's repair (-0.495 before, 449 endpoints)
     - -
     - +0.051 after the repair, 23 hold buffers
     - -
     - -
     - ``core_clk`` insertion 3.415 ns, skew 0.487 ns at the slow corner; clock-pin slew up to 167 ps at the typical corner (estimated wires)
   * - ``cts-clock-5`` (`clock_tree.rst`)
     - before cb292ad
     - clock trees, ``clkinv_16`` leaves, broadcast trees
     - not read
     - -
     - -
     - -
     - -
     - ``core_clk`` insertion 3.339 ns, skew 0.411 ns; 16 register clock pins over 150 ps (up to 156 ps)
   * - ``cts-clock-6`` (`clock_tree.rst`, `setup.rst`)
     - cb292ad
     - clock trees, 270 ``clkinv_16`` leaves (wide ones split), broadcast trees (47 nets)
     - +0.163 after the tree's repair (-0.303 before, 289 endpoints)
     - -
     - +0.053 after the repair, 28 hold buffers
     - -
     - -
     - ``core_clk`` insertion 3.440 ns, skew 0.511 ns at the slow corner; register clock pins up to 142 ps at the typical corner (estimated wires)
   * - ``flow-7e0dae8`` (`setup.rst`, `clock_tree.rst`)
     - 7e0dae8 (flow of cb292ad)
     - placement to GDS: tree ``cts-clock-6``, broadcast trees, global and detailed route, ECO with the slew step
     - +0.094 routed before the ECO's repair, +0.185 after it (own extraction)
     - 0.0 after the repair
     - +0.065 routed
     - none
     - 0 markers from the route stage on its own and from every ECO route; antenna rounds 75, 12, 0 nets
     - 40 drivers sized up and 9 nets split by the slew step
   * - ``signoff-7e0dae8`` (`setup.rst`, `clock_tree.rst`)
     - 7e0dae8
     - whole sign-off run on the final database of ``flow-7e0dae8``: SIGNOFF FAIL, 20 checks passed
     - -0.302 (func, slow corner, 86 endpoints)
     - -11.72
     - met at every corner
     - -
     - 9 open nets (routing, LVS, parasitics); DRC and antenna pass
     - clocks, grid and IR drop (0.24%) pass but for their stale pending rows; slew over 1.0 ns on 52 pins; 98.4 mW; project clock report, lane report, scan flush and four-state pass
   * - ``flow-75b02af`` (`setup.rst`)
     - 75b02af
     - ECO and GDS again on the route of ``flow-7e0dae8``: the resizer given a placement estimate under the extraction, the mended slew step
     - +0.094 routed, +0.204 after the repair (estimate), +0.018 repaired and routed, +0.027 final (own extraction); +0.02 with the parasitics of a stopped sign-off run
     - 0.0
     - +0.065
     - none
     - 0 markers from every ECO route; antenna rounds 77, 9, then 0 on the final route; no net without wires
     - 34 drivers sized up and 10 nets split by the slew step; 27 pins over 1.0 ns of slew with sign-off's parasitics
   * - ``flow-650d6cb`` (`setup.rst`)
     - 650d6cb
     - fix stage on the ECO output of ``flow-75b02af``, then GDS
     - +0.027 before, +0.159 after the sizing repair (estimate), +0.074 final (own extraction)
     - 0.0
     - +0.065
     - none
     - 0 markers; antenna round 1 found 0 nets
     - 18 cells sized up, pin swaps on 22, 10 buffers beside drivers, 92 cells changed
   * - ``signoff-650d6cb`` (`setup.rst`)
     - 650d6cb
     - whole sign-off run on the final database of ``flow-650d6cb``: **SIGNOFF PASS**, 28 checks passed
     - +0.048 (both modes, three corners)
     - 0.0
     - +0.054
     - -
     - DRC, LVS, routing (no open), antennas and parasitics pass
     - 98.4 mW; clocks, grid, IR drop and electrical pass; project clock report, lane report, scan flush and four-state pass
   * - ``signoff-release-049132b``
     - 049132b (release 1.0)
     - ``signoff run --release`` on the final database of ``flow-650d6cb``: **SIGNOFF PASS**, 30 checks passed (the locked limits and the record included)
     - +0.048
     - 0.0
     - +0.054
     - -
     - as ``signoff-650d6cb``
     - figures within the record's tolerance of ``runs/signoff.csv``
   * - ``clean-46502c5``
     - 46502c5
     - ``make signoff`` in a fresh clone from an empty ``build/`` (3 h 12 min at eight threads): final database SHA-256 ``59afe9d91df6e6f3`` as ``flow-650d6cb``, **SIGNOFF PASS**, 30 checks passed
     - +0.048092
     - 0.0
     - +0.053759
     - none
     - as ``signoff-650d6cb``
     - 92,395 synthesized cells; scan flush, four-state, clock targets, lane report and hand-off views pass
   * - ``rebuild-706a396`` (`eco_replay_lost.rst`)
     - 706a396 (flow files of release 1.0, unchanged since 650d6cb)
     - ``make gds`` from an empty ``build/`` on the machine of the release 1.1 ECO: final database SHA-256 ``1df84bc54c26e6d1``, not ``59afe9d91df6e6f3``, with the same figures at every step that prints one
     - +0.027 after the ECO stage, +0.074 after the fix stage (own extraction)
     - 0.0
     - +0.065
     - none
     - 0 markers; the ECO stage's antenna rounds started with 77 and 9 nets, and the fix stage's with 0
     - 34 drivers sized up by the slew step, 92 cells changed by the fix stage
   * - ``signoff-rebuild-10ff2e1``
     - 10ff2e1
     - whole sign-off run of release 1.0 on the database of ``rebuild-706a396``: **SIGNOFF PASS**, 30 checks passed (lock and record included)
     - +0.048092
     - 0.0
     - +0.053759
     - -
     - DRC, LVS, routing, antennas and parasitics pass
     - figures within the record's tolerance of ``runs/signoff.csv``; its parasitics give ``runs/lane_report.rst``
   * - ``eco-10ff2e1`` (`eco_replay_lost.rst`)
     - 10ff2e1
     - release 1.1 ECO (``make eco-replay-lost``) on the database of ``rebuild-706a396``
     - +0.074 final (own extraction)
     - 0.0
     - +0.065
     - none
     - 0 markers; antenna round 1 found 1 net, 2 diodes
     - 104 cells added, 13 removed, 162 nets routed again, 1,309 fill cells taken out
   * - ``signoff-rl-10ff2e1`` (`eco_replay_lost.rst`)
     - 10ff2e1
     - whole sign-off run of release 1.1 (``signoff/demod_replay_lost.toml``, ``--record``) on the database of ``eco-10ff2e1``: **SIGNOFF PASS**, 30 checks passed
     - +0.048089
     - 0.0
     - +0.053748
     - -
     - DRC, LVS, routing, antennas and parasitics pass; frozen: 0 changes beyond the 13 removed gates and 9 new clock sinks
     - 104 cells added, 0 moved, 214 nets rerouted; 98.48 mW; scan flush, four-state, clock targets, lane report and hand-off views pass
   * - ``signoff-release-72c0e05``
     - 72c0e05 (release 1.1)
     - ``signoff run signoff/demod_replay_lost.toml --release`` on the database of ``eco-10ff2e1``: **SIGNOFF PASS**, 31 checks passed (the locked limits and the record included)
     - +0.048089
     - 0.0
     - +0.053748
     - -
     - as ``signoff-rl-10ff2e1``
     - figures within the record's tolerance of ``runs/signoff.csv``
   * - ``timing-scanin-a5629d0`` (`scan_and_reset.rst`)
     - a5629d0 with the new scan constraint
     - ``--only slack,sdc,exceptions,constrained`` on release 1.0's final database, ``func`` no longer timing ``scan_in``: 4 checks pass
     - +0.070189 (was +0.048092)
     - 0.0
     - +0.062338 (was +0.053759)
     - -
     - -
     - 21 exceptions, 4,552 excepted endpoints
   * - ``tb-mutants-seed2``, ``tb-mutants-seed3``, ``tb-mutants-default`` (`mutants.rst`)
     - 3b26c6a and fac8ee9, 480e58e
     - mutant draws of seeds 2 and 3 and the default draw, before and after the new tests
     - -
     - -
     - -
     - -
     - -
     - seed 2: 26/30, 16/20 to 27/30, 19/20; seed 3: 23/30, 17/20 to 27/30, 19/20; default: 27/30, 17/20 to 28/30, 18/20
   * - ``tb-signoff`` (`bench.rst`)
     - 480e58e
     - lock, design, bench and coverage on the release 2.0 RTL: pass
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs, 99.80% of lines, 99.09% of branches
   * - ``ci-9315637`` (`ci.rst`)
     - 9315637
     - ``.ci/run`` from a clean clone: passed in 9 min 41 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``flow-5ad3ab8`` (`release2.rst`)
     - 5ad3ab8
     - release 2.0 through the ECO stage; the fix stage stopped with EST-0104 in its slew step (mended by 957da46 to f124488 and run again on this build)
     - -0.020 placed (ideal clocks); +0.184 after the tree step's repair; +0.049 after the repair at global routing; +0.445 routed and +0.228 after the ECO (own extraction)
     - -0.040 placed
     - +0.057 after the ECO (own extraction)
     - none
     - 0 markers after the route stage and the ECO; 0 antenna violations after two rounds
     - 90,323 synthesized cells, 45.18% at the floorplan with 1,056 spare cells
   * - ``signoff-957da46`` (`release2.rst`)
     - 957da46
     - whole sign-off on ``flow-5ad3ab8`` with the fix stage of 957da46: SIGNOFF FAIL on antenna (one SRAM output net 2% over), electrical (1.074 ns at a register left before a slew buffer) and record (release 1.0's figures)
     - +0.625
     - -
     - +0.063
     - -
     - 0 violations
     - 90,323 synthesized cells
   * - ``signoff-f124488`` (`release2.rst`)
     - f124488
     - whole sign-off with ``--record`` on ``flow-5ad3ab8`` with the fix stage of f124488: SIGNOFF PASS, 29 checks; its figures are ``runs/signoff.csv``
     - +0.628
     - -
     - +0.064
     - -
     - 0 violations
     - 90,323 synthesized cells, 0.696 mm2 of cells
   * - ``clean-4a154c5`` (`release2.rst`)
     - 4a154c5
     - ``make signoff`` from an empty ``build/`` in a fresh clone: GDS in 2 h 59 min, final database equal to that of ``signoff-f124488``; scan flush, four-state, clock targets, lane report, spare report and hand-off views pass
     - +0.226 after the fix stage (own extraction)
     - -
     - +0.058 (own extraction)
     - none
     - 0 markers, 0 antenna violations
     - 90,323 synthesized cells, 48.56% final utilization
   * - ``signoff-4a154c5`` (`release2.rst`)
     - 4a154c5
     - whole sign-off of ``clean-4a154c5``: SIGNOFF PASS, 30 checks passed, none open
     - +0.628
     - -
     - +0.064
     - -
     - 0 violations
     - 90,323 synthesized cells, 0.696 mm2 of cells
   * - ``signoff-release-4a154c5`` (`release2.rst`)
     - 4a154c5
     - ``--release`` on the same database: SIGNOFF PASS, 30 checks passed
     - +0.628
     - -
     - +0.064
     - -
     - 0 violations
     - -
   * - ``ci-4a154c5`` (`ci.rst`)
     - 4a154c5
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 11 min 29 s, partly beside the last scripts of ``clean-4a154c5``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rtl-signoff-mut`` (`mutants.rst`)
     - 1a32fdd
     - release 2.1's RTL with the clock gates under the locked bench: 12 of 12 runs, 99.80% of lines, 99.10% of branches, mutants 27 of 30 and 18 of 20; lockstep test against release 2.0 passes all 12 runs
     - -
     - -
     - -
     - -
     - -
     - 90,671 synthesized cells, 66 clock gates
   * - ``trial-a`` (`power.rst`)
     - 1a32fdd with the first gated tree (7a244c4)
     - tree stage; power estimate 70.82 mW against 97.81 mW for release 2.0 at the same stage; core_clk skew 0.921 ns and insertion 3.514 ns at the slow corner
     - -0.38 (flow report after the stage's repair)
     - -
     - -
     - -
     - -
     - 48.62% utilization at the tree stage
   * - ``cts-gates-1`` (`clock_tree.rst`)
     - 46c91e1
     - tree stage on ``trial-a``'s placement with every register group's gate on a side root and a measured balance: core_clk 3.193 ns insertion and 0.481 ns skew at the slow corner
     - +0.141 (stage repair)
     - -
     - +0.050
     - -
     - -
     - -
   * - ``cts-gates-2`` (`clock_tree.rst`)
     - 0ac664f
     - as ``cts-gates-1`` with eight leaves for groups of 24 to 149 sinks: core_clk 3.193 ns and 0.379 ns at the slow corner, 1.385 ns and 0.262 ns at the fast one, every gated group inside the ungated range at the slow corner
     - +0.140 (stage repair)
     - -
     - +0.051
     - -
     - -
     - 785 core_clk tree cells, 486 gated leaves
   * - ``ci-ebe1aca`` (`ci.rst`)
     - ebe1aca
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 10 min 23 s, beside the rebuild ``clean-ebe1aca``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``clean-ebe1aca`` (`release21.rst`, `clock_tree.rst`)
     - ebe1aca
     - ``make signoff`` from an empty ``build/`` in a fresh clone, stopped in the ECO stage: global route without overflow, 0 markers after routing; routed core_clk 3.588 ns and 0.958 ns at the slow corner with the ECO's extraction, over the targets
     - +0.279 (ECO's extraction, before its repair)
     - -
     - +0.031
     - none
     - 0 markers
     - 45.04% utilization at the floorplan
   * - ``ci-1a71c08`` (`ci.rst`)
     - 1a71c08
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 12 min 10 s, beside the ECO stage of ``clean-ebe1aca``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tree-r22a`` (`clock_tree.rst`)
     - c676bdf
     - tree stage and global route in the build of ``clean-ebe1aca``: gated groups slowed at their gates only, first ladder; all core_clk sinks 2.623 to 3.215 ns by the global-route estimate
     - -0.002 (global route, after repair)
     - -
     - -
     - none
     - -
     - -
   * - ``tree-r22b`` (`clock_tree.rst`, `release21.rst`)
     - a3652fb (tree), 5b7e03a (ECO)
     - tree stage to ECO with the gate ladder of delay-cell chains and the ECO's clock trim; 0 markers after routing and after the ECO; core_clk 0.760 ns of skew and 3.270 ns of insertion at the slow corner on the ECO's output, over the skew target
     - +0.111 (global route), +0.233 (ECO's extraction, before its repair)
     - -
     - +0.051 (global route), +0.065 (ECO)
     - none
     - 0 markers
     - 165 cells added by the ECO
   * - ``ci-5b7e03a`` (`ci.rst`)
     - 5b7e03a
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 14 min 6 s, beside the ECO stage of ``tree-r22b``
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``tree-r22c`` (`clock_tree.rst`, `release21.rst`)
     - b77641c
     - the ECO stage on ``tree-r22b``'s routed database with leaf chains that keep their driver's load: core_clk 0.350 ns of skew and 3.265 ns of insertion at the slow corner on the routed ECO edits
     - +0.166 (ECO's extraction, after its repair)
     - -
     - -
     - -
     - 0 markers
     - 259 cells added by the ECO
   * - ``signoff-tree-r22b`` (`release21.rst`)
     - 3e72f55
     - whole sign-off of ``tree-r22b``'s final database: SIGNOFF FAIL on clocks (clock-pin slew at the typical corner) and electrical (20 pins over 1.0 ns at the slow corner); power 67.50 mW
     - +0.491 (func, slow)
     - -
     - +0.003 (fast)
     - -
     - 0 DRC
     - 98,098 cells, 48.64% utilization
   * - ``clean-82f2748`` (`release21.rst`)
     - 82f2748
     - ``make gds`` from an empty ``build/`` with the repaired RTL and constraints
     - +0.420 (ECO's extraction)
     - -
     - +0.046 (ECO's extraction)
     - none
     - 0 markers
     - 90,282 synthesized cells
   * - ``signoff-clean-82f2748`` (`release21.rst`)
     - 82f2748 to f9836c8
     - whole sign-off: SIGNOFF FAIL on clocks (163.01 ps of clock-pin slew at the typical corner), electrical (an SRAM output at 60.62 fF) and crossings (a register name); power 68.45 mW
     - +0.425 (func, slow)
     - -
     - +0.055 (fast)
     - -
     - 0 DRC
     - -
   * - ``trial-ecc4801`` (`release21.rst`)
     - ecc4801
     - leaf halves split again at the tree stage: sixteenths over their capacitance limit at sign-off, dropped
     - +0.231 (ECO's extraction)
     - -
     - +0.050 (ECO's extraction)
     - none
     - 0 markers
     - -
   * - ``flow-c01d9c4`` (`release21.rst`)
     - c01d9c4
     - fix stage and GDS again on ``clean-82f2748``'s ECO output, with three clock leaves split and one SRAM output buffered: release 2.1's final database
     - +0.420 (fix stage, estimated edits)
     - -
     - +0.055 (fresh extraction, fast)
     - -
     - 0 markers
     - 98,597 cells
   * - ``signoff-c01d9c4`` (`release21.rst`)
     - c01d9c4
     - whole sign-off of ``flow-c01d9c4``: **SIGNOFF PASS**, 29 checks; power 68.50 mW
     - +0.423 (func, slow)
     - 0
     - +0.055 (fast)
     - -
     - 0 DRC
     - 98,597 cells, 48.74% utilization
   * - ``signoff-release-6d5281f`` (`release21.rst`)
     - 6d5281f
     - ``--release`` run on ``flow-c01d9c4``'s database: **SIGNOFF PASS**, 30 checks, the record within 2%
     - +0.423 (func, slow)
     - 0
     - +0.055 (fast)
     - -
     - 0 DRC
     - 98,597 cells
   * - ``ci-1fbfb8c`` (`ci.rst`)
     - 1fbfb8c
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 5 min 39 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``recovery-trial-6152226`` (`release22.rst`)
     - 6152226
     - the recovery trial on release 2.2's RTL: 0 of 1,520 recoveries failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``recovery-trial-6152226-r21`` (`release22.rst`)
     - 6152226, release 2.1's RTL
     - the recovery trial on release 2.1's RTL: 96 of 1,520 recoveries failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``clean-94b2ef6`` (`release22.rst`)
     - 94b2ef6
     - ``make gds`` from an empty ``build/`` with release 2.2's RTL; its fix stage left one antenna violation
     - +0.145 (ECO's extraction)
     - -
     - +0.060 (ECO's extraction)
     - none
     - 0 markers
     - -
   * - ``signoff-b63eed6`` (`release22.rst`)
     - b63eed6
     - whole sign-off of ``flow-a219187``: SIGNOFF FAIL, 27 checks passed, ``clocks`` and ``electrical`` failed
     - -
     - -
     - -
     - -
     - 0 DRC
     - -
   * - ``flow-95170cc`` (`release22.rst`)
     - 95170cc
     - fix stage and GDS again with the first leaf groups and the clock repeater
     - +0.264 (fix stage's extraction)
     - -
     - -0.017 (fix stage's extraction, flow SDC)
     - -
     - 0 markers
     - -
   * - ``signoff-cb18b7c`` (`release22.rst`)
     - cb18b7c
     - sign-off of ``flow-95170cc``, stopped after its timing checks: ``slack`` (one scan input, -0.014 ns hold in ``shift``) and ``clocks`` failed
     - -
     - -
     - -0.014 (shift, fast)
     - -
     - -
     - -
   * - ``flow-0e7213b`` (`release22.rst`)
     - 0e7213b
     - fix stage, hold stage and GDS again on ``clean-94b2ef6``'s ECO output: release 2.2's final database
     - +0.269 (fix stage's extraction)
     - -
     - +0.038 (fast)
     - -
     - 0 markers
     - -
   * - ``signoff-cc34402`` (`release22.rst`)
     - cc34402
     - whole sign-off of ``flow-0e7213b``: **SIGNOFF PASS**, 29 checks; power 68.65 mW
     - +0.426 (slow)
     - 0
     - +0.044 (fast)
     - -
     - 0 DRC
     - 90,884 synthesized cells
   * - ``ci-0e7213b`` (`ci.rst`)
     - 0e7213b
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 6 min 33 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``recovery-trial-12572ed`` (`release23.rst`)
     - 12572ed
     - recovery trial from a static carrier to 10 kHz, slip within 250 live pairs: 0 of 3,168 failed (release 2.2's RTL: 197 of 2,016 under 200 Hz)
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``clean-53dda59`` (`release23.rst`)
     - 53dda59, 0aea7bb
     - ``make gds`` from an empty ``build/`` with the 2,048-step table: route with 0 violations; antenna repair of the ECO and fix stages stopped at a do-not-touch net; stopped in the hold stage
     - -0.017 placed (ideal clocks), +0.069 after global route
     - -
     - -
     - 0
     - 0 markers
     - 90,983 synthesized cells
   * - ``flow-433874e`` (`release23.rst`)
     - 433874e
     - ECO, fix, hold and GDS again on ``clean-53dda59``'s routed database
     - +0.189 (fix stage's extraction)
     - -
     - +0.017 (fix stage's extraction, flow SDC)
     - -
     - 0 markers, 0 antenna violations
     - -
   * - ``signoff-8aba3a0`` (`release23.rst`)
     - 8aba3a0
     - whole sign-off of ``flow-433874e``: SIGNOFF FAIL, ``crossings`` and ``electrical`` (1.004 ns of slew on one net) failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``flow-93f5066`` (`release23.rst`)
     - 93f5066
     - fix, hold and GDS stages again on ``flow-433874e``'s ECO output: release 2.3's final database
     - +0.189 (fix stage's extraction)
     - -
     - +0.017 (fix stage's extraction, flow SDC)
     - -
     - 0 markers, 0 antenna violations
     - -
   * - ``signoff-cbbccbb`` (`release23.rst`)
     - cbbccbb
     - whole sign-off of ``flow-93f5066``: **SIGNOFF PASS**, 28 checks; power 68.41 mW; the project's scripts passed (the power breakdown after c0b4df1)
     - +0.499 (slow)
     - 0
     - +0.046 (fast)
     - -
     - 0 DRC
     - 90,976 synthesized cells
   * - ``ci-4c8e826`` (`ci.rst`)
     - 4c8e826
     - ``.ci/run`` from a clean clone with an empty ``HOME``: passed in 8 min 24 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``signoff-release-4c8e826`` (`release23.rst`)
     - 4c8e826
     - ``make signoff`` with ``--release`` on ``flow-93f5066``: **SIGNOFF PASS**, 29 checks with the record; every project script passed
     - +0.499 (slow)
     - 0
     - +0.046 (fast)
     - -
     - 0 DRC
     - -
