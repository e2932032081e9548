Release 2.1: where the power goes
=================================

Release 2.0 signs off at 97.75 mW on the workload run of the testbench
(``signoff-4a154c5``, typical corner, activity from a zero-delay run of the
final netlist). The workload loads trained taps, keeps LMS and the phase loop
off, runs the converter at 62.5 MS/s, so that about 83% of the two-cycle symbol
slots carry a pair, and holds ``dec_ready`` high in 90% of the cycles.

``scripts/power_breakdown.py`` reads a sign-off output folder (its class
figures, its per-instance power table, the final netlist and the typical SPEF)
and prints the tables below. You run it as
``python3 scripts/power_breakdown.py build/signoff``. It fails on a table row
that does not parse, a missing figure, an instance it cannot classify, or a
table whose sum differs from sign-off's total less the SRAM allowance by more
than 0.5% (``tests/power_breakdown_bad.sh`` shows it reject a short row).

Breakdown of release 2.0
------------------------

Figures in mW from run ``signoff-4a154c5``. Sign-off adds the
specification's 4 mW for each SRAM (``power.macro_mw``) to the Liberty power
of the macros, so its instance table sums to 69.75 mW and the remaining
28.00 mW is that allowance, which no change can move.

.. list-table:: Sign-off's classes
   :header-rows: 1

   * - Class
     - mW
   * - clock
     - 12.780
   * - sequential
     - 19.765
   * - combinational
     - 23.206
   * - macro (Liberty 13.994, allowance 28.000)
     - 41.994
   * - internal, switching, leakage
     - 41.073, 28.556, 0.116
   * - total
     - 97.745

.. list-table:: By cell role
   :header-rows: 1

   * - Role
     - Cells
     - mW
   * - clock tree (buffers, inverters, the line gate, the test clock mux)
     - 475
     - 10.399
   * - register and SRAM clock pins (leaf nets' switching, pin share)
     - 5,353 pins
     - 2.382
   * - registers
     - 5,346
     - 19.765
   * - SRAM macros, Liberty
     - 7
     - 13.994
   * - data-path logic
     - 81,745
     - 16.712
   * - repair buffers
     - 3,974
     - 6.471
   * - hold buffers
     - 24
     - 0.023
   * - spare cells, ties, taps, fill, diodes
     - 425,530
     - 0.000
   * - SRAM allowance
     - 7
     - 28.000

The register clock pins are the part of each leaf clock net's switching power
that charges register and SRAM clock pins, in the ratio of their Liberty
capacitance to the net's whole load. The 382 leaf nets carry 12.38 pF of wire
and 10.22 pF of clock pins. ``core_clk`` takes 11.23 mW of the tree and pins,
``rx_fclk`` 1.07 mW and ``hclk`` 0.48 mW.

.. list-table:: By unit (registers, SRAM, logic and repair buffers)
   :header-rows: 1

   * - Unit
     - Registers
     - SRAM
     - Logic
     - Repair
     - mW
   * - ``u_equalizer.u_ffe``, tap slices
     - 6.184
     - 0
     - 12.296
     - 3.322
     - 21.803
   * - ``u_equalizer.u_ffe``, the rest
     - 4.521
     - 0
     - 2.243
     - 1.409
     - 8.176
   * - ``u_metric_buffer``
     - 1.153
     - 8.368
     - 0.220
     - 0.556
     - 10.297
   * - ``u_sample_store``
     - 0.796
     - 4.178
     - 0.440
     - 0.570
     - 5.984
   * - ``u_equalizer.u_rotator``
     - 1.863
     - 0
     - 0.746
     - 0.236
     - 2.845
   * - ``u_tap_store``
     - 0.427
     - 1.448
     - 0.001
     - 0.001
     - 1.876
   * - ``u_sample_fifo``
     - 1.288
     - 0
     - 0.023
     - 0.043
     - 1.355
   * - ``u_decoder_port``
     - 0.794
     - 0
     - 0.082
     - 0.124
     - 1.000
   * - the other units
     - 2.745
     - 0
     - 0.661
     - 0.210
     - 3.616

Logic and repair buffers take the unit of the registers and SRAMs that their
fan-out reaches (99.6% of the endpoints, weighted by power, lie in the unit
chosen), so the window encoders count with the tap slices that they feed.

What can be recovered
---------------------

These are the largest parts, each with its cause, read from the tables and
the per-instance figures before any change.

#. **SRAM clocks, about 10 mW.** Each macro draws 2.07 mW (the tap store
   1.44 mW) from the Liberty power of ``clk0``, which the model charges on
   every edge whether the macro is selected or not. In the workload the
   sample buffers are selected in about 42% of the cycles, each metric buffer
   in about 21% and the tap store almost never, so a clock gate on each
   ``clk0`` that passes only the selected edges removes about three quarters
   of the 14.0 mW.
#. **Register clock pins of stage registers, about 3 mW with their leaves.**
   A flop draws about 3.3 uW at 75 MHz with no data change at all, and the
   1,420 stage registers of cycles 1 to 4 (window encodings, the 980 product
   registers, adder tree and ``y``) load on every edge, though a symbol enters
   on at most every other edge (41.7% of the edges in the workload). In the
   off cycles they load the value they already hold or one that no stage uses.
#. **The update path with LMS off, about 2 to 3 mW and its logic.** The
   regressor, triple and copy registers of cycle 8 (560 flops) and the 480
   accumulator flops are clocked on every edge, and the copies of ``u`` take a
   new value for every symbol. With LMS off nothing reads them, yet the ten
   update multipliers behind the copies switch on every symbol.
#. **Recirculating enables.** The 320 FIFO entry flops (1.11 mW) load in one
   ``rx_fclk`` cycle of sixteen, the decoder port's skid (0.53 mW) rarely, and
   the metric write data and output registers in about 42% of the cycles, yet
   each is clocked on every edge through a recirculating mux.
#. **The ``core_clk`` tree, 11.2 mW.** Its 319 ``clkinv_16`` cells draw
   10.8 mW, mostly the switching of 12.4 pF of leaf wire, 10.2 pF of clock
   pins and the 38 fF input of each of the 270 leaf inverters. A gate hung
   near the root stops its whole branch, wire and leaf inputs included, while
   a gate at a leaf stops only its pins.
#. **Repair buffers, 6.5 mW.** 3,245 buffers from the electrical repair after
   placement (3,414 slew and 194 capacitance violations against the 1.0 ns
   transition limit on a placement at 35% density) and the timing repair to
   a 0.2 ns margin. The electrical repair serves limits that sign-off holds.
   How much of the timing repair's sizing serves only the flow's margin (the
   flow's last timing read +0.226 ns where sign-off read +0.628 ns) was not
   measured.

Estimating power before routing
-------------------------------

Sign-off measures power only on a routed database, because it extracts the
parasitics from the wires. ``make power-estimate`` (``scripts/power_estimate.sh``)
gives a figure for any stage database. It writes the database's netlist,
runs the released bench's workload on it in Verilator with the kit's cell
models (zero delay), records a SAIF of every net, clocks included, and reads
it into OpenSTA at the typical corner with parasitics estimated from the
placement, or read from a SPEF. It adds sign-off's 4 mW for each SRAM. A run
takes about 15 minutes, most of it Verilator's build.

.. list-table:: The estimate against sign-off, release 2.0 (mW)
   :header-rows: 1

   * - Class
     - ``signoff-4a154c5``
     - Final database, sign-off's SPEF
     - Tree-stage database, placement estimate
   * - clock
     - 12.78
     - 12.92
     - 13.64
   * - sequential
     - 19.76
     - 19.77
     - 19.73
   * - combinational
     - 23.21
     - 23.08
     - 22.45
   * - macro, allowance included
     - 41.99
     - 41.99
     - 42.00
   * - total
     - 97.75
     - 97.76
     - 97.81

On the final database the instances differ from sign-off's table by
0.028 mW in all. The estimate counts as clock every cell whose outputs all
carry a clock (545 cells against sign-off's 475), which moves 0.13 mW from
combinational to clock. On the tree stage the estimated wires put 0.86 mW
more on the clock nets and 0.76 mW less on the logic, and the stages after
the tree add 225 cells and the antenna diodes. The total of a tree-stage
trial is therefore within about 0.1 mW of what sign-off reads after routing,
on this design. The estimate leaves out glitch power, as sign-off does.

Trial of the clock gates at the tree stage
------------------------------------------

Run ``trial-a`` took the RTL with the clock gates (commit 1a32fdd) and the
first flow that handles gates of any size (branch commits 7a244c4 and
f04cd45, with the tree step's net list passed without Tcl list braces)
through synthesis, placement, repair and the tree stage, and
``make power-estimate`` read its tree-stage database. The tree of this run
misses the clock targets (core_clk skew 0.921 ns and insertion 3.514 ns at
the slow corner by the clock report), so its clock figure is that of a tree
that is still being reworked.

.. list-table:: Tree-stage estimates (mW)
   :header-rows: 1

   * - Class
     - Release 2.0 (``4_cts.odb`` of ``clean-4a154c5``)
     - ``trial-a``
   * - clock
     - 13.64
     - 13.85
   * - sequential
     - 19.73
     - 10.20
   * - combinational
     - 22.45
     - 15.36
   * - macro, Liberty
     - 14.00
     - 3.42
   * - SRAM allowance
     - 28.00
     - 28.00
   * - total
     - 97.81
     - 70.82

The registers lose half their power, because 3,953 of the 5,344 flops now
see only the edges at which they load. The SRAMs keep a quarter of their
Liberty power. The combinational logic loses 7 mW, most of it in the ten
update multipliers, whose copies of ``u`` no longer change while LMS is off.
The clock class stays where it was: the gated trees stop in most cycles, but
this first tree has 857 leaves against release 2.0's 270, and its 85
``clkinv_8`` cells above the leaves were slowed for balance.

The same estimate on the tree stage of run ``cts-gates-2`` (commit 0ac664f,
the tree of release 2.1 on ``trial-a``'s placement, inside the clock targets
at the tree stage) reads 66.46 mW:

.. list-table:: Tree-stage estimates with release 2.1's tree (mW)
   :header-rows: 1

   * - Class
     - Release 2.0
     - ``trial-a``
     - ``cts-gates-2``
   * - clock
     - 13.64
     - 13.85
     - 9.56
   * - sequential
     - 19.73
     - 10.20
     - 10.20
   * - combinational
     - 22.45
     - 15.36
     - 15.29
   * - macro, Liberty
     - 14.00
     - 3.42
     - 3.42
   * - SRAM allowance
     - 28.00
     - 28.00
     - 28.00
   * - total
     - 97.81
     - 70.82
     - 66.46

The clock class falls by 4.1 mW against release 2.0. The ungated tree now
drives 1,091 registers from 81 leaves instead of 270 leaves of ``clkinv_16``
(38 fF of input each), and the 486 gated leaves switch only when their gate
passes an edge.
