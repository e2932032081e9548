Release 2.1: the power respin
=============================

Release 2.1 is release 2.0 with clock gates (specification, Clock gating)
and a clock tree that serves them (specification, Clock trees), built in the
outline, pins, macro places, grid and spare clusters of release 2.0. The
power of release 2.0 and what could be recovered are in ``power.rst``, the
tree trials in ``clock_tree.rst`` and the mutant draws in ``mutants.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
   * - ``rtl-signoff-mut``
     - 1a32fdd
     - the gated RTL passes the locked bench (12 of 12 runs), coverage and
       the mutant bars; the lockstep test shows every output equal to
       release 2.0's at every edge of the twelve runs
   * - ``trial-a``
     - 1a32fdd with the first gated tree
     - 70.82 mW by the estimate at the tree stage, so the gates alone meet
       the 88.0 mW goal; the first tree of the gates missed the clock
       targets (0.921 ns of skew), and its tree step first stopped with
       ``CTS-0056`` on the FIFO gates' net names
   * - ``cts-gates-1``, ``cts-gates-2``
     - 46c91e1, 0ac664f
     - the tree of release 2.1: 0.379 ns of skew and 3.193 ns of insertion
       at the slow corner at the tree stage, 66.46 mW by the estimate
   * - ``ci-ebe1aca``
     - ebe1aca
     - CI passes with the gates, in 10 min 23 s
   * - ``clean-ebe1aca``
     - ebe1aca
     - ``make signoff`` in a fresh clone from an empty ``build/``, started
       on this commit; routed with 0 markers, stopped in its ECO stage with
       the session; its routed tree missed the clock targets (0.958 ns)
   * - ``tree-r22a``, ``tree-r22b``
     - c676bdf, a3652fb to 3e72f55
     - gated groups slowed at their gates only, on a ladder of delay-cell
       chains, and a clock trim in the ECO on its extraction; built on in
       ``clean-ebe1aca``'s folder from the tree stage on (the stages before
       it unchanged by their stamps). ``tree-r22b`` routed with 0 markers,
       its ECO ended with 0 markers, and its tree reads 0.760 ns of skew and
       3.270 ns of insertion on the ECO's output: the skew target fails
   * - ``ci-5b7e03a``
     - 5b7e03a
     - CI passes with the ladder and the trim, in 14 min 6 s
   * - ``signoff-tree-r22b``
     - 3e72f55
     - the whole sign-off of ``tree-r22b``'s final database (fix stage
       2,207 s with 0 antenna violations on its final route, GDS 476 s):
       SIGNOFF FAIL, 26 checks passed, ``clocks`` failed (18 register clock
       pins over 150 ps of slew at the typical corner, worst 187.88 ps at
       ``u_equalizer.valid_stage[2]``) and ``electrical`` failed (20 pins
       over 1.0 ns of slew at the slow corner, worst 1.128 ns at
       ``_164214_/Y``); the power goal passed at 67.50 mW. The worst clock
       pin hangs on leaf ``core_clk_root_1_2_0_0``, which has no trim chain
       and whose registers span more than the 300 um split limit after one
       split (release 2.0's worst clock pin read 148.56 ps). Its
       ``--record`` figures were not committed, since the run failed and
       its tree is not main's
   * - ``tree-r22c``
     - b77641c
     - the ECO stage again on ``tree-r22b``'s routed database, with leaf
       chains that start with a ``clkinv_16``: 0.350 ns of skew and 3.265 ns
       of insertion on the ECO's routed edits, 0.363 ns and 3.262 ns after
       its fix stage (0 antenna violations); its GDS and sign-off not run
   * - ``clean-82f2748``
     - 82f2748
     - ``make gds`` from an empty ``build/`` with the repaired RTL and
       constraints and main's flow (eight threads): placed stage 1,455 s,
       tree 582 s, global route
       965 s (no overflow, +0.051 ns after its repair), route 2,020 s with
       0 markers, ECO 2,947 s (+0.420 ns setup and +0.046 ns hold on its
       extraction, the clock trim spread the registers over 2.815 to
       3.159 ns), fix stage, GDS 293 s
   * - ``signoff-clean-82f2748``
     - 82f2748 to f9836c8 (the bench and the documents of the later
       commits, on the same database)
     - SIGNOFF FAIL, 26 checks passed: ``clocks`` (ten register clock pins
       on two long leaves over 150 ps at the typical corner, worst 163.01 ps
       at ``u_metric_buffer.buffer_address[2][1]``), ``electrical``
       (``dout0[3]`` of metric buffer 3 at 60.62 fF against the SRAM's
       27.56 fF) and ``crossings`` (the write pointer's top bit kept the
       binary register's name, which the synchroniser entry did not list);
       power 68.45 mW against the 88.0 mW goal, setup +0.425 ns, hold
       +0.055 ns
   * - ``trial-ecc4801``
     - ecc4801 (branch of 82f2748)
     - leaf halves over 300 um split once more at the tree stage (30 more
       leaves) and a slew target of 0.75 ns, built beside ``clean-82f2748``
       from its placed database: its sign-off, stopped after its timing
       checks, read the sixteenths ``core_clk_root_0_2`` and ``_0_3`` over
       their capacitance limit (237.2 fF against 217 fF) with 1.501 ns of
       slew at their leaves, and a worst clock pin of 180.31 ps. The extra
       leaves load the sixteenths, so the trial was dropped
   * - ``flow-c01d9c4``
     - c01d9c4
     - the fix stage again on ``clean-82f2748``'s ECO output, with the split
       of the clock leaves over 0.22 ns at the slow corner (three leaves) and
       a driver buffer on the SRAM pin over its capacitance limit; hold at
       the fast corner +0.055 ns on a fresh extraction of its output, as
       before; GDS 286 s. This is release 2.1's final database
   * - ``signoff-c01d9c4``
     - c01d9c4
     - **SIGNOFF PASS**, 29 checks passed: power 68.50 mW, setup +0.423 ns
       and hold +0.055 ns, register clock-pin slew 147.2 ps at the typical
       corner; then the project's scripts on the final database (scan flush
       8 of 8 chains, none unknown, ``hresetn`` checks at 16 flops, lanes
       within 0.024 ns, clock targets 0.481 ns and 3.278 ns at the slow
       corner, spares, hand-off views). The power breakdown stopped on 42
       broadcast-tree buffers that it had no role for, and passed once
       they counted as repair buffers (519a3f9)
   * - ``signoff-release-6d5281f``
     - 6d5281f
     - ``--release`` on the same database with the record committed:
       **SIGNOFF PASS**, 30 checks passed, the record among them

Against release 2.0
-------------------

Release 2.0's figures are from ``signoff-4a154c5`` and ``clean-4a154c5``.
Release 2.1's sign-off figures are from ``signoff-c01d9c4``; earlier rows
name their runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - workload power, sign-off
     - 97.75 mW
     - 68.50 mW (``signoff-c01d9c4``; the goal is 88.0 mW)
   * - clock, sequential, combinational, macro power at sign-off
       (macro includes the 28.0 mW allowance)
     - 12.78, 19.76, 23.21, 41.99 mW
     - 10.91, 10.25, 15.92, 31.42 mW
   * - setup and hold, ``func``, slow, typical and fast corners
     - +0.628 / +0.178, +1.330 / +0.088, +1.297 / +0.064 ns
     - +0.423 / +0.345, +1.410 / +0.145, +1.345 / +0.055 ns
   * - setup and hold, ``shift``, slow, typical and fast corners
     - +7.018 / +0.178, +8.135 / +0.088, +8.591 / +0.064 ns
     - +7.011 / +0.388, +8.185 / +0.145, +8.645 / +0.055 ns
   * - placed cells, cell area, utilization, static drop (sign-off)
     - 97,128, 696,185 um2, 48.34%, 0.243%
     - 98,597, 718,085 um2, 48.74%, 0.171%
   * - workload power, estimate at the tree stage
     - 97.81 mW
     - 66.46 mW (``cts-gates-2``)
   * - clock, sequential, combinational, SRAM Liberty (estimate at the tree
       stage)
     - 13.64, 19.73, 22.45, 14.00 mW
     - 9.56, 10.20, 15.29, 3.42 mW
   * - synthesized cells, without buffers and ties
     - 90,323, 87,085
     - 90,671, 87,433 before the repairs; 90,282, 87,053 with them
       (``signoff-c01d9c4``)
   * - flops, and flops behind a clock gate
     - 5,346, 320
     - 5,344, 3,953
   * - clock gates
     - 1
     - 66 (58 on ``core_clk``, 8 on ``rx_fclk``)
   * - spare cells
     - 88 clusters, 1,056 cells, 184.0 to 188.4 um
     - the same clusters on the same sites (``DEMOD_SPARE_CENTRES``)
   * - utilization at the floorplan
     - 45.02%
     - 45.04% (``clean-ebe1aca``)
   * - ``core_clk`` insertion and skew, slow corner, tree stage
     - 3.454 and 0.540 ns (estimate on ``4_cts.odb``)
     - 3.193 and 0.379 ns (``cts-gates-2``)
   * - global route, overflow and slack after its repair (flow's
       report)
     - none, +0.049 ns (``flow-5ad3ab8``)
     - none on met1 to met4, -0.01 ns (``clean-ebe1aca``; the same figures
       in a build of the same commit a stage ahead)
   * - detailed routing
     - 0 markers after nine iterations in 1,593 s
     - 0 markers, route stage in 2,124 s (``clean-ebe1aca``)
   * - ``core_clk`` insertion and skew, slow corner, routed
     - 3.430 and 0.590 ns (final)
     - 3.588 and 0.958 ns before the ECO, with the ECO's extraction
       (``clean-ebe1aca``); 3.270 and 0.760 ns on the ECO's output with the
       fix stage's extraction (``tree-r22b``): the skew target fails;
       3.265 and 0.350 ns on the routed ECO edits of ``tree-r22c``, with a
       fresh extraction: the targets met before the fix stage
   * - detailed routing and ECO, ``tree-r22b``
     - as above
     - route 0 markers in 2,045 s; ECO 0 markers in 3,496 s, 165 cells
       added, +0.233 ns setup on its extraction before its repair, hold
       +0.065 ns after it; its antenna rounds stopped at a placement check
       and left 5 antenna violations for the fix stage
   * - setup and hold after the tree stage's repair
     - +0.184 ns, 19 hold buffers
     - +0.140 ns and +0.051 ns, 26 hold buffers (``cts-gates-2``)
   * - setup and hold by mode and corner, worst ``core_clk`` path, lanes,
       static drop
     - ``signoff-4a154c5`` (README, Release 2.0)
     - not yet run
   * - CI
     - 11 min 29 s (``ci-4a154c5``)
     - 10 min 23 s (``ci-ebe1aca``), 14 min 6 s beside an ECO stage
       (``ci-5b7e03a``)

Repairs carried by the rebuild
------------------------------

Five faults of release 2.0's design, found by driving the block at its
ports, were mended before the rebuild (commit 82f2748). Each has a bench
sequence or a check that fails on the RTL or constraints before the mend and
passes after it (``bench.rst``, Sequences for the repairs of release 2.1).

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - the recovery after an ``rx_fclk`` reset left the link down, with
       about 90% of decisions wrong after the replay
     - LMS and the phase loop ran some 1,500 symbols on the wrong pairing
       before the second load, and a load restores only the taps: ``theta``
       and ``f`` kept what the loop had integrated (28.6 degrees and a step
       of about 4.4 kHz in one run)
     - the timing hold: once advance valid is set, an ``rx_fclk`` reset
       holds LMS and the loop until the next tap load write, with ``theta``
       coasting at the correction unit; the recovery checks the pairing
       under the hold and loads the profile last
   * - a read right after a command's answer could show ``REPLAY_BUSY`` 0
       and ``REPLAY_LOST`` 0 after a lost replay
     - the answer carried the level bits but not the loss toggle, which
       reached the slave only with the next snapshot
     - the answer carries ``replay_lost`` with the levels, and the slave
       sets ``REPLAY_LOST`` from it at the same edge
   * - a slipped pairing took one sample from before an ``rx_fclk`` reset
     - ``sample_store`` kept its held sample through the reset
     - a valid mark on the held sample clears while the core sees the
       domain in reset, so the first FIFO pair only loads it
   * - ``hresetn`` cleared the configuration and command words while the
       core could still take them (LMS stopped, or a command refused)
     - both words were cleared with the handshake's asynchronous reset,
       two core edges before the core's request synchronizer cleared
     - the words have no reset and load only while the handshake is out of
       reset and idle
   * - the release of ``hresetn`` was not timed against ``hclk``
     - the SDC bounded ``hresetn`` as an asynchronous reset only, with a hold
       false path, though nine slave flops take it directly
     - ``hresetn`` has the AHB input budget (10 ns and 0 ns from the mean
       ``hclk`` arrival), so recovery and removal are timed; ``make
       reset-timing`` checks that every flop it resets has both checks

What was not run
----------------

The rebuild ran from an empty ``build/`` at 82f2748 through its ECO stage.
The fix stage and the GDS ran again at c01d9c4 on copies of that folder,
whose stage inputs through the ECO are the same, so a ``make signoff`` on
the release commit from an empty ``build/`` has not run end to end in one
go. The ``trial-ecc4801`` sign-off was stopped after its timing checks. The
recovery sequence's runs of the procedure alone do not fail on the old RTL
in every starting phase (``tb/README.rst``); its tap check under the hold
does.
