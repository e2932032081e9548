Release 2.2: the phase loop under the timing hold
=================================================

Release 2.1 held LMS and the phase loop from an ``rx_fclk`` reset to the next
profile load, with ``theta`` running open loop at the correction unit ``u``.
The recovery procedure then decided the pairing from the error power at
``RECORD_FULL``, and no factor worked. On the right pairing ``theta`` was off
by the carrier phase lost over the reset (about 0.9 degrees at 10 kHz) and
drifted by the error of ``u`` (up to about 80 LSB a symbol), so the error
power rose with the time under the hold towards that of the wrong pairing.
At 10 kHz with ``KP_SHIFT`` 5 and noise 0.04 a right pairing read up to
11.3 times its trained value, and a wrong one from 13.7 times.

Under the hold each loop update now adds ``u`` and ``g >> (KP_SHIFT + 1)``
to ``theta`` (specification, Phase loop), and ``f``, the phase advance
block and the taps keep their values. The proportional path keeps ``theta``
on the carrier's phase on the right pairing. At its full gain it also moved
``theta`` so far on some wrong pairings at 10 kHz that the loop did not
pull back after the slip (13 of 272 wrong-pairing recoveries, slipped at
once, in a trial bench that is not in the repository). At half gain the
trial of the repository saw no such loss within the waits that the
procedure allows. The procedure now states its figures: a slip above 4
``P0`` within 500 live pairs of ``RECORD_FULL``, and a read 1,024 symbols
after the load that allows the replay at 2 ``P0`` or less. A read after the
slip, which an earlier text of the procedure had, still holds about 0.14 of
the wrong pairing's error power and was dropped.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it decided
   * - ``recovery-trial-6152226``
     - 6152226
     - ``tests/recovery_trial/run.sh`` on release 2.2's RTL: 0 of 1,520
       recoveries failed (2,784 cases in 390 s on four cores); with the slip
       1,000 live pairs after ``RECORD_FULL`` 2 of 380 wrong pairings failed
       the read of step 4, with 2,000 pairs 8
   * - ``recovery-trial-6152226-r21``
     - 6152226, ``RTL_DIR`` with release 2.1's RTL (0298fd8)
     - the same trial exits 1: 96 of 1,520 recoveries failed, 89 of them
       right pairings at 10 kHz that read 4.0 to 11.3 ``P0`` and were
       slipped, and 7 wrong pairings on the 0.4 postcursor channel at 1 kHz
       with 1 to 6 decision errors after the replay
   * - ``bench-4b61cda``
     - 4b61cda
     - ``+test=recovery`` passes its 12 recoveries on release 2.2's RTL and
       fails on release 2.1's: the right pairing of ``plus10k_quiet`` reads
       6.06 ``P0``, is slipped, and reads 38.6 ``P0`` after the load
   * - ``clean-94b2ef6``
     - 94b2ef6
     - ``make gds`` from an empty ``build/`` in a fresh clone (eight
       threads): synthesis 74 s, placement 83 s, placed stage 886 s, tree
       350 s, global route 493 s (no overflow, +0.08 ns after its repair),
       route 1,035 s with 0 markers, ECO 1,873 s (+0.145 ns setup and
       +0.060 ns hold on its extraction), fix stage 1,740 s, GDS 231 s. Its
       fix stage ended with one antenna violation (below)
   * - ``flow-a219187``
     - a219187
     - the fix stage and GDS again on ``clean-94b2ef6``'s ECO output, with
       the gate step: 0 antenna violations and 0 markers, +0.268 ns setup
       and +0.061 ns hold on the fix stage's extraction
   * - ``signoff-b63eed6``
     - b63eed6
     - the whole sign-off of ``flow-a219187``: SIGNOFF FAIL, 27 checks
       passed, ``clocks`` (six register clock pins over 150 ps at the
       typical corner, worst 245.6 ps at ``u_ffe.update_armed[4]``) and
       ``electrical`` (1.243 ns of slew at the two leaf inverters of the
       decoder port's data gate) failed (below)
   * - ``flow-95170cc``
     - 95170cc
     - the fix stage and GDS again on ``clean-94b2ef6``'s ECO output, with
       the leaf groups (the driver moved to the first group) and the clock
       repeater: 0 antenna violations and 0 markers, +0.264 ns setup and
       -0.017 ns hold on the fix stage's extraction with the flow's SDC
   * - ``signoff-cb18b7c``
     - cb18b7c
     - the sign-off of ``flow-95170cc``, stopped after its timing checks:
       ``electrical`` passed, ``slack`` failed on one endpoint (hold in the
       ``shift`` mode at the fast corner, -0.014 ns from ``scan_in[1]`` to
       the SCD pin of ``u_tap_store.read_data[31]``, whose leaf the fix
       stage had split), and ``clocks`` failed on ten register clock pins
       (worst 242.8 ps at ``update_armed[9]``, on the leaf driver that the
       split had moved to it with the leaf's seven diodes, and 158 to
       159 ps on the sibling leaf ``core_clk_root_1_2_0_0_split``, whose
       input slew the moved driver's 1 mm wire had raised to 0.39 ns)
   * - ``flow-0e7213b``
     - 0e7213b
     - the fix stage, the new hold stage and GDS again on
       ``clean-94b2ef6``'s ECO output: the leaf driver keeps its nearest
       group, copies stay within 400 um of the parent driver and the leaf's
       diodes are dropped: 0 antenna violations and 0 markers, +0.269 ns setup
       and +0.038 ns hold on the fix stage's extraction; the hold stage found
       no scan input under 0.03 ns. This is release 2.2's final database

Antenna violation of the fix stage
----------------------------------

The fix stage of ``clean-94b2ef6`` ended with one net over the antenna
limit::

   Net: u_equalizer.u_ffe.g_tap\[0\].u_slice.product_i\[51\]
     Pin:   _136582_/B (sky130_fd_sc_hd__or2_2)
       Layer: met1
         Partial area ratio:  512.44
         Required ratio:  400.00 (Side area) (VIOLATED)

Its second diode round had added seven diodes beside the pin, which the
router reached on met2, so the met1 run at the gate kept its ratio. A jumper
repair (``repair_antennas -jumper_only``) on the same database left the net
as it was. ``flow/fix_antenna_gates.tcl`` now swaps such a cell for the
smallest larger size with enough gate area on the pin: the or2_4 has 0.2475
um2 on B against 0.126 um2, which brings the ratio to about 261::

   fix_antenna_gates: 1 pins over the limit
   fix_antenna_gates: _136582_/B sky130_fd_sc_hd__or2_2 to sky130_fd_sc_hd__or2_4, gate area 0.1260 to 0.2475 um2 for 1.28 times the limit
   eco: 0 markers after the router
   fix_antenna_gates: 0 nets over the limit after 1 swaps

Clock leaves and the decoder port's gate
----------------------------------------

The sign-off of ``flow-a219187`` failed on two clock nets that the fix stage
had read and left. One leaf (``core_clk_root_1_2_0_0``) held eight registers
of the equalizer and the metric buffer spread over 700 um. The fix stage
split it in halves, but its driver stayed where it was, and four
``update_armed`` registers read 230 to 246 ps at the typical corner. The
decoder port's data gate drives its two leaf inverters through one
``clkinv_16`` 1.5 mm away, at 1.243 ns at the slow corner, and the slew step
leaves tree cells alone::

   fix: slew 1.242 ns on core_clk_u_decoder_port_u_data_gate_clock, driven by core_clk_u_decoder_port_u_data_gate (sky130_fd_sc_hd__clkinv_16), which stays

The fix stage now cuts a leaf over its target into groups within 200 um of
their first sink and gives each group but one a copy of the driver, and it
gives a tree net over the slew target a ``clkbuf_16`` halfway to its loads.
In ``flow-95170cc`` the driver moved to the first group, which for
``core_clk_root_1_2_0_0`` was a single register 1 mm from the parent
driver, and the leaf's seven antenna diodes stayed on its net. That pin
read 242.8 ps and the parent's extra wire slowed a sibling leaf to 159 ps
(``signoff-cb18b7c``). In ``flow-0e7213b`` the driver keeps the group
nearest it, a copy goes no farther than 400 um from the parent driver, and
the leaf's diodes are dropped before the antenna rounds::

   fix: clock leaf of core_clk_root_1_2_0_0 at 0.393 ns, 8 sinks in 4 groups, 3 copies
   fix: clock leaf of core_clk_u_equalizer_u_ffe_g_tap_4_u_update_gate_0_2 at 0.234 ns, 3 sinks in 2 groups, 1 copies
   fix: clock leaf of core_clk_root_0_0_1_1_split at 0.237 ns, 9 sinks in 4 groups, 3 copies
   fix: slew 1.242 ns on core_clk_u_decoder_port_u_data_gate_clock, driven by core_clk_u_decoder_port_u_data_gate, 2 loads behind core_clk_u_decoder_port_u_data_gate_fix_repeat halfway to them

Hold stage
----------

The leaf groups move some clock arrivals. ``signoff-cb18b7c`` read one hold
miss, in the ``shift`` mode at the fast corner, from ``scan_in[1]`` to the
SCD pin of ``u_tap_store.read_data[31]`` (-0.014 ns). The fix stage repairs
setup only, so a stage of its own (``make hold``, ``flow/fix_hold.tcl``)
now follows it on its output. It puts a ``dlygate4sd1_1`` in front of each
scan input under 0.03 ns of hold at the fast corner, routes the two nets
and fills the rows again with the ECO's finish step. The scan path has
several nanoseconds of setup slack in ``shift`` and is off in ``func``.
On ``flow-95170cc``'s output it found two such pins::

   hold: worst hold -0.017 ns at the fast corner, at u_tap_store.read_data[31]$_DFF_P_/SCD
   hold: u_tap_store.read_data[31]$_DFF_P_/SCD at -0.017 ns behind hold_delay_0
   hold: u_metric_buffer.write_word[6]$_SDFF_PN0_/SCD at 0.029 ns behind hold_delay_1

The stage keeps the fix stage's output as ``5_5_fix_out.odb``, tagged with
the fix stage's stamp, so that a rerun of it alone starts from there.

Against release 2.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``signoff-c01d9c4``)
     - Release 2.2 (``signoff-cc34402``)
   * - workload power
     - 68.50 mW
     - 68.65 mW
   * - setup and hold, worst over modes and corners
     - +0.423 / +0.055 ns
     - +0.426 / +0.044 ns
   * - register clock-pin slew, typical corner
     - 147.2 ps
     - 146.6 ps
   * - synthesized cells, without buffers and ties
     - 90,282, 87,053
     - 90,884, 87,622
   * - cell area, wire length
     - 718,085 um2, 4.088 m
     - 717,626 um2, 4.146 m
   * - static IR drop
     - 0.171%
     - 0.174%
   * - coverage, lines and branches
     - 99.51%, 98.92%
     - 99.52%, 98.92%
   * - mutants, default draw
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20, the same survivors

What was not run
----------------

* The trial covers three channels, four seeds and four reset points for
  each condition. Its 16 recoveries on one stream of the 0.4 postcursor
  channel at -10 kHz with noise 0.1 are left out, because that link makes
  decision errors in service.
* The limit of 500 live pairs has a margin of about 2 in the trial. Slips
  between 500 and 1,000 pairs were not run.
* The bench slips 16 to 19 live pairs after ``RECORD_FULL``. Later slips are
  run only in the trial.
* The read of step 4 passed, on release 2.1's RTL, seven recoveries that
  then made a few decision errors. No such recovery was seen on release
  2.2's RTL, but the read alone would not catch it.
* The lockstep test against release 2.0 was not run. It cannot pass under
  the hold, which release 2.0 does not have.
* The ``--release`` run was not made for release 2.2.
* Of the project's scripts that ``make signoff`` runs after the sign-off
  tool, only the scan flush ran to its end on the final database (8 of 8
  chains, ``SCAN FLUSH PASS``). The four-state check, the ``hresetn`` reset
  timing, the lane and clock reports, the clock targets, the spare report,
  the hand-off views, the lane table and the power breakdown were not run
  to their end, so ``runs/lane_report.rst`` is still release 2.1's.
* The final database was not built in one run from an empty ``build/``:
  the stages through the ECO come from ``clean-94b2ef6``, and the fix,
  hold and GDS stages from ``flow-0e7213b``, whose inputs through the ECO
  are the same.
