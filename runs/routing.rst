Clock trees and global routing of the frozen netlist
====================================================

Run ``flow-d9f12ed`` continued run ``flow-0c0b595`` (``placement.rst``) from
the placed database with the tree, routing and ECO hooks of the commits named
below. It reached global routing. Detailed routing, the ECO stage, the GDS
and the whole sign-off run were not reached in this run.

Clock trees
-----------

The first tree step (hooks of commit 43f14e3) put the capture cluster at
(704.6, 210.3) um, in the channel south of the band::

   clock_trees: capture cluster of 20 flops at (704.62, 210.32) um
       final |       3 |     482 |            0 |    +0.2% |  -0.661 |  -4.975 | u_rx_capture.u_ddr.rise_sample[0]$_DFF_P_/D

Its search for the keep-out took the first hard blockage at the west core
edge, which was now sample buffer 1's channel blockage. The lanes, which no
repair may touch, then missed hold by 0.661 ns. Commit 3072305 takes the one
hard blockage that starts at the die edge, and the cluster landed at (182.0,
947.9) um on the keep-out's east side.

A crossings run on the tree database could not read its netlist, since a
trunk buffer and its output net shared a name (``core_clk_macro_delay_0``).
Commit d9f12ed names the nets ``*_clock``. The tree step then took 5.3
minutes. Its repair left one setup miss of -0.161 ns on the path from
``scan_in[6]`` into the falling-edge flop at the head of chain 6, which the
flow constraints time in half a ``core_clk`` period with the test inputs free
(sign-off times it in ``shift`` at 40 ns), and met hold with 143 buffers.

Clock and lane reports on the tree database, with parasitics estimated from
placement (``make lane-report clock-targets
REPORT_ODB=build/flow/results/sky130hd/demod/base/4_cts.odb``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``core_clk`` insertion
     - 3.5 ns
     - 4.993 ns (miss)
     - 2.039 ns
   * - ``core_clk`` skew
     - 0.6 ns
     - 0.559 ns
     - 0.253 ns
   * - ``rx_fclk`` insertion to the capture flops
     - 3.0 ns
     - 2.032 ns
     - 0.736 ns
   * - ``rx_fclk`` skew across the capture flops
     - 0.5 ns
     - 0.106 ns
     - 0.070 ns
   * - Lane mean, data minus clock, rising edge (late, early)
     -
     - -1.502, -1.730 ns
     - -0.530, -0.621 ns
   * - Mean lane margin, rising edge (setup, hold)
     -
     - 2.262, 0.806 ns
     - 1.603, 1.775 ns
   * - Mean lane margin, falling edge (setup, hold)
     -
     - 2.132, 0.930 ns
     - 1.533, 1.845 ns
   * - Worst lane from its edge's mean
     - 0.5 ns
     - under 0.06 ns
     - under 0.03 ns

The ``core_clk`` insertion misses its target at the slow corner. The trunk
delivers the clock to the band centre at about 1.5 ns, and the tree below it
needs six levels to reach 4,154 registers over the 2.9 mm band. Utilization
after the tree is 48.07% by the project's definition.

Global routing
--------------

The first global route of this netlist, with adjustments of 0.5, 0.45, 0.35
and 0.1 on met1 to met4, ended after 30 rounds with seven overflowed cells,
six of them in the row of 6.9 um cells along the south macros' top edge,
where port 0's pins are::

   Total          1885449        532669           28.25%             3 /  3 / 82
   [ERROR GRT-0116] Global routing finished with congestion.

With 0.35 on met2, 0.3 on met3 and 50 rounds (commit d9f12ed), global
routing ended with no overflow after 151 s::

   Total          2022582        517545           25.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4925620 um

Its repair on global-route parasitics took 13.5 minutes. It left setup at
-0.119 ns on 21 endpoints (total -1.2 ns), all into tap accumulators, and met
hold with 105 buffers. The flow's antenna repair then ran five rounds and left
18 violations. A second repair with a 30% ratio margin, from the project's
post-route hook, inserted 2,616 more diodes in five rounds and stopped the
stage::

   [INFO GRT-0012] Found 455 antenna violations.
   [INFO GRT-0015] Inserted 1491 diodes.
   ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hook is removed (commit 9b03973). Run again without it, the global-route
stage completed in 31 minutes with the same figures, no overflow and 18
antenna violations, which are left to the repair after detailed routing that
the flow runs for up to five rounds.

Detailed routing
----------------

Detailed routing of the global-route database (commit 9b03973, eight
threads) was started and had not finished when the session's runs ended. Its
first iterations::

   [INFO DRT-0199]   Number of violations = 42966.    (iteration 0, 13 minutes)
   [INFO DRT-0199]   Number of violations = 23649.    (iteration 1)
   [INFO DRT-0199]   Number of violations = 22311.    (iteration 2)

The count fell slowly after the first optimization round, so the routed
result, its run time and its DRC count are still open.

Not run
-------

The rest of detailed routing, the ECO stage, fill, the GDS, the routed lane
and clock reports and the whole sign-off run. The ECO script was run once on a copy of
the trial's tree database, up to the start of its detailed route, which
showed a deprecated option that is now removed.
