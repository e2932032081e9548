Scan flush and four-state reset, placed netlist
===============================================

The scan flush (``scripts/scan_flush.sh``) and the four-state reset check
(``scripts/four_state.sh``) were run on the working tree of commit 4c511fe.
The flush took the placed database ``3_3_place_gp.odb`` of that commit
(135,450 instances with the tap cells), copied to ``build/scan/`` and written
out as Verilog. The reset check took the synthesized netlist ``1_2_yosys.v``
and, as a second run, the placed netlist.

Chains
------

The trace found every one of the 5,090 scan flops in exactly one chain, with
the lengths that ``flow/scan_stitch.tcl`` reports::

   trace_chains: chain  flops falling  delay inverted  clock
   trace_chains:     0    745       0    745        0  core_clk
   trace_chains:     1    746       0    746        0  core_clk
   trace_chains:     2    746       0    746        0  core_clk
   trace_chains:     3    745       0    745        0  core_clk
   trace_chains:     4    746       0    746        0  core_clk
   trace_chains:     5    746       0    746        0  core_clk
   trace_chains:     6    406      10    405        0  core_clk
   trace_chains:     7    210       0    210        0  hclk
   trace_chains: 5090 of 5090 scan flops in 8 chains

Scan flush result
-----------------

The flush fails on four of the eight chains::

   scan_flush: chain 0 delay 745: 122 of 257 bits wrong  FAIL
   scan_flush: chain 1 delay 746: 256 of 256 bits wrong  FAIL
   scan_flush: chain 2 delay 746: 256 bits match  ok
   scan_flush: chain 3 delay 745: 257 bits match  ok
   scan_flush: chain 4 delay 746: 256 bits match  ok
   scan_flush: chain 5 delay 746: 256 bits match  ok
   scan_flush: chain 6 delay 405: 597 of 597 bits wrong  FAIL
   scan_flush: chain 7 delay 210: 792 of 792 bits wrong  FAIL
   SCAN FLUSH FAIL

The cause is in the RTL. Four asynchronous clears are made from a domain reset
and a synchronized copy of the other domain's reset (``sync_2ff`` output), and
``test_mode`` does not bypass the synchronized copy as it does in
``reset_sync``. The synchronizer flops are chain flops, so during shift the
shifted bits reach the clear inputs of 177 other chain flops. In Icarus the
clears start unknown and the unknown value circulates through the chains that
feed the synchronizers, so chains 1, 6 and 7 never show a known bit. Chain 0
shows zeros where the stream has ones.

.. list-table::
   :header-rows: 1

   * - Clear
     - Synchronized copy (chain, position)
     - Flops cleared (chain)
   * - ``u_ahb_regs.handshake_rst_n``
     - ``u_ahb_regs.u_core_reset_sync.q`` (7, 174)
     - 124 (7)
   * - ``u_core_control.handshake_rst_n``
     - ``u_core_control.u_bus_reset_sync.q`` (1, 428)
     - 9 (1)
   * - ``u_sample_fifo.read_side_rst_n``
     - ``u_sample_fifo.u_write_reset_sync.q`` (1, 317)
     - 23 (0)
   * - ``u_sample_fifo.write_side_rst_n``
     - ``u_sample_fifo.u_read_reset_sync.q`` (6, 305)
     - 21 (6)

Two further runs confirm the cause. A copy of the netlist in which each of the
four clears is driven by its domain reset alone (``bus_reset_n``,
``core_reset_n``, ``core_reset_n`` and ``rx_reset_n``) passes on all eight
chains. A two-state Verilator build of the unmodified netlist fails on the same
four chains (304 of 597 bits wrong on chain 6, 368 of 792 on chain 7), so the
failure is not an artifact of unknown values.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains passing
     - Result
   * - placed, as written
     - 2, 3, 4, 5
     - ``SCAN FLUSH FAIL``
   * - placed, four clears on their domain reset
     - all 8
     - ``SCAN FLUSH PASS``

The fix belongs in ``rtl/ahb_regs.sv``, ``rtl/core_control.sv`` and
``rtl/sample_fifo.sv``: force the synchronized copy high in ``test_mode``
(for example ``bus_rst_n & (core_running | test_mode)``), so that the tester
controls every clear through the reset ports.

Four-state reset result
-----------------------

On ``1_2_yosys.v`` the check passes. The 3,000 checked cycles include the
first metric block, so ``dec_valid`` and ``dec_block_start`` switch during
the window::

   four_state: 40408.7 ns, 3000 cycles after release, 0 unknown of 15000 samples, 511 words, 1 block starts
   FOUR STATE PASS

On the placed netlist it fails, because ``scan_out[1]`` and ``scan_out[5]`` are
unknown in every sample::

   four_state: control outputs dec_valid=1 dec_block_start=0 hreadyout=1 hresp=0 irq=0 scan_out=00x101x1
   four_state: scan_out unknown in 3000 samples
   FOUR STATE FAIL

Chains 1 and 5 end at ``u_tap_store.read_data[23]`` and
``u_metric_buffer.read_data[122]``, registers without reset that load the SRAM
outputs every cycle. In ``1_2_yosys.v`` the scan outputs are still tied low, so
the first run cannot see this. Either the stitching ends each chain at a flop
with a reset, or ``scan_out`` is gated with ``scan_en``.

Faulty inputs
-------------

.. list-table::
   :header-rows: 1

   * - Test
     - Fault
     - Result
   * - ``tests/scan_flush_bad.sh``
     - ``SCD`` of the middle flop of chain 3 moved two flops upstream
     - trace fails (1 scan flop in no chain), ``SCAN FLUSH FAIL``
   * - ``tests/scan_flush_bad.sh``
     - ``SCE`` of the same flop tied low
     - chain 3 135 of 257 bits wrong, ``SCAN FLUSH FAIL``
   * - ``tests/four_state_bad.sh``
     - resets never asserted
     - 1,200 of 1,500 samples unknown, ``FOUR STATE FAIL``
   * - ``tests/four_state_bad.sh``
     - set of the ``hreadyout`` flop tied high
     - ``hreadyout`` and ``hresp`` unknown, ``FOUR STATE FAIL``

After the fix
-------------

Commit d633930 bypasses the reset copies in test mode and ends each chain on
a flop with a reset. On the placed database of run ``flow-0c0b595``, and again
in CI on commit 0644241, every chain flushes and no control output is
unknown::

   scan_flush: chain 0 delay 745: 257 bits match  ok
   scan_flush: chain 6 delay 405: 597 bits match  ok
   scan_flush: chain 7 delay 210: 792 bits match  ok
   SCAN FLUSH PASS
   four_state: 15000 samples, none unknown
   FOUR STATE PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 4c511fe
     - Commit d633930
   * - Scan flush, chains passing
     - 4 of 8
     - 8 of 8
   * - Four-state check on the placed netlist
     - ``scan_out`` 1 and 5 unknown
     - none unknown in 15,000 samples

Run times
---------

Each run used one core.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``scripts/scan_flush.sh`` on the placed database
     - 198 s (trace 4 s, compile 12 s, shift 179 s)
   * - ``tests/scan_flush_bad.sh``
     - 196 s
   * - Verilator build of the flush bench, for comparison
     - 415 s on two cores, then 0.7 s to shift
   * - ``scripts/four_state.sh`` on ``1_2_yosys.v``
     - 31 s
   * - ``tests/four_state_bad.sh``
     - 38 s

Not checked
-----------

The routed netlist (``6_final.odb``) does not exist yet. The flush checks
shift only, with zero-delay cells, so it says nothing about shift timing or
capture. The reset check leaves the AHB bus idle, so ``hreadyout`` and
``hresp`` are not seen during a transfer.

Scan inputs in the functional mode
----------------------------------

In release 1.0 the worst setup slack of the whole sign-off run was a scan
input in ``func`` (``signoff-650d6cb``)::

   setup/func/ss_100C_1v60  0.048092 ns, scan_in[6] to u_rx_capture.u_ddr.fall_sample[0]$_DFF_N_/SCD

The path runs from the south pin through three ``buf_16`` wire repeaters to
the ``SCD`` pin of the falling-edge capture flop at the head of chain 6. It
is launched a quarter of the ``rx_fclk`` period after a rising edge and
captured by the falling edge of the capture branch, so it has half a cycle
less 1.2 ns of uncertainty. ``func`` holds ``scan_en`` at 0 by case analysis,
and ``scan_en`` drives the ``SCE`` pin of every scan flop, so the flop
ignores ``SCD``: the path can never carry a value into a register in that
mode. The flow's own constraints time chain 6 on ``core_clk``, which is why
its repair never saw this path.

``constraints/demod.sdc`` now makes the paths from ``scan_in`` to the
``SCD`` pins false in ``func`` only, next to the case analysis that makes
them so, and keeps the quarter-period budgets on every scan port as the
specification's limits ask. ``shift`` still times every scan input. A run of
the timing checks on release 1.0's final database with the new constraint
(``timing-scanin-a5629d0``, ``--only slack,sdc,exceptions,constrained``)
passed all four:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-650d6cb``
     - ``timing-scanin-a5629d0``
   * - worst setup, ``func``, slow corner
     - +0.048 ns (``scan_in[6]``)
     - +0.070 ns (``u_rotator.u_i_neg[2]`` to a tap 9 accumulator)
   * - worst hold
     - +0.054 ns (``scan_in[5]`` in ``func``, fast corner)
     - +0.062 ns (``scan_in[5]`` in ``shift``, fast corner)
   * - exceptions, excepted endpoints
     - 20, 4,544
     - 21, 4,552 (the eight chain heads)
