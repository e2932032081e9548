Placement and placed timing
===========================

Run ``flow-0c0b595`` took the netlist of commit d633930 (``TAPS`` = 10, with
the test-mode reset bypass) through the placed stage with the hooks of commit
0c0b595. Synthesis gave 90,508 cells with 0.558 mm2 of cell area, and the
floorplan sized the core from it::

   outline: cells 557602 um2, macros 1897943 um2
   outline: core 2868.10 x 1912.16 um, 703 rows, margins 5.52 / 5.44 um, die top 1919.350 um
   outline: utilization 44.97% for a target of 45%

The macros sit 14 um or more in from the core edges (``trial_route.rst``).
Global placement took 393 s with the scan stitching and the placed-design
checks. The placed stage took 45 minutes: the electrical repair 31 of them,
detailed placement 5 and the setup repair 5. Its report, at the slow corner
with ideal clocks, 5% OCV, 10% on the SRAMs and the locked uncertainty::

   report_placed: core_clk   setup WNS -0.036 ns
   report_placed: rx_fclk    setup WNS 0.002 ns
   report_placed: hclk       setup WNS 4.065 ns
   report_placed: total setup TNS -0.127 ns over both corners
   report_placed: worst path into the cycle-8 registers u_equalizer.u_rotator.u_i_three[0]$_DFF_P_/D, slack 2.633 ns
   report_placed: worst path into the cycle-9 registers u_equalizer.u_ffe.g_tap[5].u_slice.u_lms.accumulator_q[6]$_DFFE_PN0P_/D, slack -0.036 ns

The full paths are in ``3_placed_timing.rpt`` of the flow's reports. The
worst cycle-9 path runs from the rotate-back register through the update
multiplier's carry-save rows and the final adder into a tap accumulator,
which is the stage that the review's budget allows 10.7 ns of logic at 0.6 ns
of skew. The limit for this stage of the flow is -0.67 ns (5% of the period).

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - ``core_clk`` WNS (ns)
     - ``rx_fclk``
     - ``hclk``
   * - ``ci-119b3c4``
     - electrical repair only
     - -2.68
     - -0.115
     - +4.09
   * - ``trial-4c511fe``
     - placed stage
     - -0.028
     - -0.024
     - +4.220
   * - ``flow-0c0b595``
     - placed stage
     - -0.036
     - +0.002
     - +4.065

An earlier run read -8.06 ns on ``core_clk``. Its worst path ran from
``scan_en`` into the scan enable of a falling-edge flop in half a cycle, a
fault of the flow constraints. ``flow/demod_flow.sdc`` gives ``scan_en`` and
``test_mode`` one ``core_clk`` period with no hold check.

The picture shows the placed database (``make picture-placed``). The logic
gathers in the west and middle of the band at the 50% placement density, and
the east end holds the decoder port and the metric control.

.. image:: pictures/placed.png
