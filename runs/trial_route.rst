Trial run to global routing
===========================

The trial took the netlist of commit 4c511fe (``TAPS`` = 10, before the
test-mode reset bypass) through the placed stage, the scripted clock trees
and global routing, with the hooks of commit 2e18e50. It is named
``trial-4c511fe`` in the run table. It stopped in global routing.

Placed stage
------------

The placed stage (electrical repair, detailed placement, setup repair) took
38 minutes, 29 of them in the electrical repair. Its report at the slow
corner with ideal clocks::

   report_placed: worst path into the cycle-8 registers u_equalizer.u_rotator.u_q_three[0]$_DFF_P_/D, slack 2.712 ns
   report_placed: worst path into the cycle-9 registers u_equalizer.u_ffe.g_tap[8].u_slice.u_lms.accumulator_i[22]$_DFFE_PN0P_/D, slack -0.028 ns

By path group, ``core_clk`` ended at -0.028 ns, ``rx_fclk`` at -0.024 ns (a
capture flop's data input, before the tree) and ``hclk`` at +4.220 ns, with a
total of -0.136 ns over both corners. This equals the side run of the earlier
record, now inside the flow.

Clock trees
-----------

The tree step took 6 minutes with its repair. Latencies at the slow corner
with placement parasitics (``scripts/clock_targets.tcl`` and a direct
report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Slow
     - Fast
   * - ``core_clk`` insertion
     - 3.5 ns
     - 4.990 ns
     - 2.005 ns
   * - ``core_clk`` skew over flops and SRAMs
     - 0.6 ns
     - 0.557 ns
     - 0.241 ns
   * - ``rx_fclk`` insertion to the capture flops
     - 3.0 ns
     - 1.984 ns
     - 0.720 ns
   * - ``rx_fclk`` skew across the capture flops
     - 0.5 ns
     - 0.089 ns
     - 0.064 ns

The trunk end is reached at 1.54 ns, and the tree below it has six levels to
4,154 registers spread over the 2.9 mm band. Two earlier trials of the hook
on the unrepaired placement decided its shape. Without the delay cells the
SRAM tree reached its pins 1.8 ns ahead of the registers (3.25 against 4.86
ns on average). Two ``clkdlybuf4s50_2`` overshot to 5.79 ns, and two
``clkdlybuf4s25_2`` gave 4.93 ns against a register mean of 4.85 ns. A tree
below the capture buffer added two levels and put the capture flops at 2.39
ns, and a single ``clkbuf_8`` gives 1.98 ns. Letting the tree step build its
own trees through the trunk, instead of naming the nets to build, balanced
the SRAMs but left the clock gate 3 ns early.

The lane report on this database put every lane within 0.053 ns of the mean
at the slow corner, with margins of 2.203 ns (setup) and 0.866 ns (hold) on
the rising edge.

Global routing
--------------

Global routing stopped after its 30 extra iterations::

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Of the 393 congested cells in the last report, 378 had no capacity at all
(``capacity:0 usage:1``). They lay along the die edges over the macro rows,
and their nets were the tie-off nets of SRAM port 1 (``net9``, ``net20``,
``net49`` and others). Port 1 is unused, and its ``clk1``, part of ``addr1``
and ``dout1`` sit on the macro's top edge and ``csb1`` on its right edge. In
the floorplan those edges faced the core edge, with the north row flush
against the die and the south row 5.4 um from it, so no track reached them.
The band itself ended with five overflowed cells.

The fix leaves a routing channel of at least 14 um between each macro and
the core edges it faces (``DEMOD_EDGE_CHANNEL``), keeps the rows' top edges
0.8 um above the 6.9 um routing grid, and blocks each macro together with its
channels for placement. The floorplan and scan check holds the channel. The
core outline is unchanged.

Not run
-------

Detailed routing, the final reports and the GDS were not reached on this
netlist.
