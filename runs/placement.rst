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

Placed timing at the slow corner (ideal clocks, 5% OCV and 10% on the SRAMs,
locked uncertainty, scan flops and clock gate in) was measured on this
netlist outside CI:

.. list-table::
   :header-rows: 1

   * - Step
     - ``core_clk`` WNS / TNS (ns, endpoints)
     - ``rx_fclk``
     - ``hclk``
   * - ORFS electrical repair after global placement
     - -2.68 / -603.7 (474)
     - -0.115 / -0.32 (4)
     - +4.09
   * - plus detailed placement and timing repair (not in the committed flow)
     - -0.028 / -0.09 (5)
     - -0.024 / -0.05 (2)
     - +4.22

An earlier run read -8.06 ns on ``core_clk``. Its worst path ran from
``scan_en`` into the scan enable of a falling-edge flop in half a cycle, a
fault of the flow constraints. ``flow/demod_flow.sdc`` now gives ``scan_en``
and ``test_mode`` one ``core_clk`` period with no hold check. The remaining
``rx_fclk`` misses are capture flops, where the 0.8 ns duty-cycle allowance
also applies to the ``rx_data`` input paths. The electrical repair step takes
about 32 minutes, so CI stops before it. The worst loop-stage paths into the
cycle-8 and cycle-9 registers and the layout picture after placement are
still to be produced.
