Clock and lane reports
======================

The converter drives ten DDR lanes, ``rx_data[0]`` to ``rx_data[9]``, and
``demod`` times them against its ``rx_fclk`` pin. Each lane passes through an
input buffer to two capture flops in ``ddr_capture``, one on the rising and one
on the falling edge, and ``rx_fclk`` reaches both through the test clock mux.
``core_clk`` clocks the equalizer, the demapper and the seven SRAMs. Two
scripts measure these clocks on a database from the flow:

.. list-table::
   :header-rows: 1

   * - Script
     - Measures
   * - ``scripts/lane_report.tcl``
     - data and clock arrival at the 20 capture flops, each lane against the
       mean of its edge, and the mean lane's setup and hold margin
   * - ``scripts/clock_targets.tcl``
     - ``core_clk`` and ``rx_fclk`` insertion delay and skew, and the
       utilization

Both scripts source ``scripts/load_corner.tcl``, which reads the inputs and
finds the capture flops.

Running the scripts
-------------------

Each run loads one corner. With two corners in one session the latencies of
generated clocks mix corners, so you run a script once per corner. The inputs
are environment variables:

.. list-table::
   :header-rows: 1

   * - Variable
     - Value
   * - ``TIMING_ODB``
     - the database, for example ``build/flow/results/sky130hd/demod/base/4_1_cts.odb``
   * - ``TIMING_SDC``
     - constraint files, read in order
   * - ``TIMING_CORNER``
     - ``slow`` or ``fast``
   * - ``TIMING_SLOW_LIBS``, ``TIMING_FAST_LIBS``
     - Liberty files of each corner, cells and SRAM views
   * - ``TIMING_SLOW_SPEF``, ``TIMING_FAST_SPEF``
     - extracted parasitics of each corner (optional)

The corners use the same files as the flow (``flow/config.mk``). The SRAMs
have a typical view only, and the fast corner reads the ``_fast`` copies of
it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAM views in ``build/flow/views``
   * - slow
     - ``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib``
     - ``*_TT_1p8V_25C.lib``
   * - fast
     - ``$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib``
     - ``*_TT_1p8V_25C_fast.lib``

For example, from the top of the repository::

   views=build/flow/views
   cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
   export TIMING_ODB=build/flow/results/sky130hd/demod/base/4_1_cts.odb
   export TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc"
   export TIMING_SLOW_LIBS="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
   export TIMING_FAST_LIBS="$cells/sky130_fd_sc_hd__ff_n40C_1v95.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_fast.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_fast.lib"
   TIMING_CORNER=slow openroad -no_init -no_splash -exit scripts/lane_report.tcl
   TIMING_CORNER=fast openroad -no_init -no_splash -exit scripts/clock_targets.tcl

The constraints are read in the ``func`` mode, with ``test_mode`` and
``scan_en`` held low, so the test clock mux passes ``rx_fclk``. A database
with a clock tree (instances named ``clkbuf_*``) is timed with propagated
clocks, and one without it with ideal clocks. With a SPEF file the parasitics
are read from it. Without one they are estimated from the placement with the
platform's layer resistance and capacitance, and the output says so.

Each script prints its progress and a results table, and ends with a line
that starts with ``PASS`` or ``FAIL`` after the script name. It exits nonzero
on a miss, and also when an input is missing, a Liberty file can't be read, a
cell in the database has no Liberty view, a port or clock is not found, or the
capture flops can't be traced.

Lane report
-----------

The capture flops are found by tracing each ``rx_data`` port forward through
its input buffer to the first sequential cells. Every lane must reach exactly
one flop clocked by the rising edge of ``rx_fclk`` and one clocked by the
falling edge, whatever the flops are named.

For each capture flop the report gives:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - data min, data max
     - arrival at the D pin from the ``rx_data`` port, with the port's input
       delay set to zero, so it is the delay of the path (the driving cell
       included)
   * - clk early, clk late
     - latency of the capturing edge at the flop's clock pin from the
       ``rx_fclk`` port, zero for an ideal clock
   * - late
     - data max - clk early
   * - early
     - data min - clk late
   * - late dev, early dev
     - difference from the mean of the ten lanes of the same edge
   * - setup slk, hold slk
     - slack of the flop's checks, timed with the constraints as read

A lane fails when either deviation is over 0.5 ns (``LANE_DEVIATION_LIMIT``).

The mean lane is then checked against the converter window. Data is valid from
2.4 ns before to 2.4 ns after each ``rx_fclk`` edge. The constraints state this
as an input delay of 5.6 ns (max) and 2.4 ns (min) from both edges on a 16 ns
period, so the window before an edge is 8.0 - 5.6 = 2.4 ns and the window
after it is 2.4 ns. The script takes both values, and the clock uncertainty of
the checks (1.2 ns setup between opposite edges, 0.05 ns hold), from the
constraints as read:

* setup margin = window before - mean late - setup time - setup uncertainty
* hold margin = mean early + window after - hold time - hold uncertainty

The setup and hold times are the Liberty values of the capture flops' checks
at the corner, averaged over the ten lanes. These are the slacks that timing
gives a lane at the mean. The margins are reported without a limit, because
timing sign-off covers them lane by lane.

Clock targets
-------------

Latency here is the late arrival of a sink's active edge at its clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Definition
     - Limit
     - Override
   * - ``core_clk`` insertion
     - every flop that ``core_clk`` reaches and every SRAM ``clk0``
     - latest sink
     - 3.5 ns
     - ``CORE_INSERTION_LIMIT``
   * - ``core_clk`` skew
     - the same
     - latest - earliest sink
     - 0.6 ns
     - ``CORE_SKEW_LIMIT``
   * - ``rx_fclk`` insertion
     - the 20 capture flops
     - latest sink
     - 3.0 ns
     - ``RX_INSERTION_LIMIT``
   * - ``rx_fclk`` skew
     - the 20 capture flops
     - latest - earliest sink
     - 0.5 ns
     - ``RX_SKEW_LIMIT``

The script's defaults are the specification's limits. ``make clock-targets``
passes the tighter limits of release 2.1, 3.45 ns of insertion and 0.55 ns
of skew for ``core_clk``, which leave room for a spare flip-flop that a
metal-only ECO clocks from a leaf.

The SRAM ``clk1`` pins are tied low and are left out. Any other SRAM clock pin
that ``core_clk`` does not reach fails the check. A database without a clock
tree fails, since it has no insertion delay to measure.

The script also prints the utilization as the floorplan defines it (see
``flow/outline.tcl``):

   utilization = (cell area + macro area) / (core area - keep-out area)

The keep-out is the hard placement blockage on the west die edge, counted
inside the core. The floorplan starts at 45% (``DEMOD_UTILIZATION`` in
``flow/config.mk``). After placement, taps, repair buffers and the clock tree
add cell area, so the figure is reported without a limit.

Tests
-----

Two tests run each script on a bad input and expect ``FAIL``:

.. list-table::
   :header-rows: 1

   * - Test
     - Input
     - Expected
   * - ``tests/lane_report_bad.sh``
     - scratch copy of the placed database with the ``rx_data[3]`` input buffer
       moved to the east edge of the core
     - lane 3 fails at the slow corner
   * - ``tests/clock_targets_bad.sh``
     - database after clock tree synthesis, with ``CORE_SKEW_LIMIT=0.01``
     - ``core_clk`` skew fails at the slow corner

Both take ``RESULTS_DIR``, ``VIEWS_DIR``, ``TIMING_ODB`` and
``OPENROAD_THREADS`` from the environment, and fail when their database is
missing.
