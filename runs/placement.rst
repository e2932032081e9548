Placement in CI, commit 119b3c4
===============================

The CI target ran on a clean checkout of commit 119b3c4 (``TAPS`` = 10) and
passed in 27 minutes: lock, design and bench, synthesis (186 s), floorplan
(177 s), global placement with scan stitching (341 s), the early sign-off
run on the placed database, and the floorplan and scan check.

Floorplan lines from the run::

   outline: cells 560325 um2, macros 1897943 um2
   outline: core 2868.10 x 1912.16 um, 703 rows, margins 5.52 / 5.44 um, die top 1919.350 um
   outline: utilization 45.02% for a target of 45%
   outline: DIE_AREA 0 0 2879.140 1919.350, CORE_AREA 5.520 5.440 2873.620 1917.600

Scan, from the floorplan and scan check::

   check: every flop is a scan flop ... ok (5090 scan, 0 plain)
   check: chain 0 on core_clk ... ok (745 flops, 0 falling at the head)
   check: chain 6 on rx_fclk ... ok (406 flops, 10 falling at the head)
   check: chain 7 on hclk ... ok (210 flops, 0 falling at the head)

Placed timing of this netlist was not measured. The global placement report
of ORFS times the design before electrical repair, so its slack (-224 ns on
an earlier netlist) says nothing about the logic. An earlier netlist at
``TAPS`` = 12 with ``fa`` cells, repaired with ``repair_design`` after global
placement (1,933 s), gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Violating endpoints
   * - ``core_clk``
     - -8.063
     - -2,668.68
     - 1,833
   * - ``rx_fclk``
     - -1.028
     - -231.69
     - 356
   * - ``hclk``
     - +0.293
     - 0
     - 0

Its worst path ran through a five-deep chain of ``fa`` cells into a tap
accumulator, which the speed settings of ``synthesis.rst`` remove. The
placed slack of the current netlist, the worst loop-stage paths into the
cycle-8 and cycle-9 registers, and the layout picture after placement are
still to be produced.
