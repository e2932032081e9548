Release 2.0: the respin run
===========================

Release 2.0 was built twice on this machine at the pinned eight threads.
Run ``flow-5ad3ab8`` took the release 2.0 RTL through the flow of commit
5ad3ab8 from an empty ``build/flow``, stage by stage with ``make``, to the
ECO stage, where its fix stage stopped; the fix stage was then mended on
that build (commits 957da46 to f124488, "ECO and fix stages" below). Run
``clean-4a154c5`` is ``make signoff`` in a fresh clone with an empty
``build/``, started on commit 957da46; the commits that mended the fix stage
and the antenna rounds, the sign-off record and the hand-off models reached
its clone before the stages that read them, so it ran the flow and scripts
of commit 4a154c5. Its final database is the released one. The figures
below are from the logs of these runs, with release 1.0's run
``flow-7e0dae8`` (placement to global routing) and ``signoff-650d6cb``
beside them where the same figure exists.

What changed
------------

* The replay-lost flag of release 1.1 is part of the RTL, with the rules of
  the design review of release 2.0 (``doc/design_review.rst``, RV-1 to RV-4):
  an answer without the core's mark loads nothing, the core's answer
  registers have no reset, and a ``REPLAY`` acknowledged before the slave
  sees a core reset ends OKAY and sets ``REPLAY_LOST``. The flag has eight
  registers (``replay_hold`` is gone), all on the scan chains.
* Each tap slice registers its own copy of the update error ``u`` at the end
  of cycle 8 and encodes it in cycle 9, and each tap registers its own update
  arming (specification, Release 2.0). ``flow/tap_copies.tcl`` moves each
  tap's copies to the centre of that slice's registers after global
  placement.
* 88 clusters of spare cells after the placed stage's electrical repair
  (``flow/spare_cells.tcl``, specification, Spare cells).
* ``func`` no longer times ``scan_in`` (``runs/scan_and_reset.rst``).

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ``flow-5ad3ab8``
   * - synthesized cells
     - 92,395
     - 90,323
   * - copy flops of ``u``, arming flops
     - none (30 shared digit registers in the rotator)
     - 160 (16 in each tap), 10
   * - scan flops after the swap
     - not recorded here
     - 5,346
   * - utilization at the floorplan (cells and macros over the core less
       the keep-out)
     - 44.63%
     - 45.02%, and 45.18% with the 8,698 um2 of spare cells
   * - die
     - 2,879.14 x 1,919.35 um
     - the same (703 rows, frozen)

Synthesis took 113 s and the floorplan 106 s. The netlist has 2,072 fewer
cells than release 1.0, most of them ``nand2`` gates (4,019 fewer), partly
offset by more ``nand3``, ``nand4`` and ``nor2``; why synthesis maps the
per-tap encoders this way was not looked into.

Placement
---------

Global placement left each tap's 16 copies 249 to 640 um on average from the
centre of their slice, spread over 269 to 523 um, pulled towards the rotator
that drives all ten copies. ``flow/tap_copies.tcl`` moved them into a block
of 37 um at each slice's centre before scan stitching::

   tap_copies: tap copies registers        centre (um) moved mean/max   span before    span after (um)
   tap_copies:   0     16       146    487.5    875.7  548.3 /  619.7         332.2               37.1
   tap_copies:   4     16       146   1528.3   1026.2  639.6 /  797.8         399.6               37.1
   tap_copies:   9     16       146   1128.1    782.8  450.3 /  584.4         393.0               37.1
   tap_copies: 160 copy registers moved; moves and spans are width plus height

The chains came out balanced: six ``core_clk`` chains of 787 or 788 flops,
406 flops on the ``rx_fclk`` chain with the ten falling-edge capture flops
at its head, and 214 on the ``hclk`` chain (210 in release 1.0; the four
more are the flag's ``hclk`` registers). Every register is on a chain, the
flag's eight and the 170 copy and arming flops included.

Spare cells (``flow/spare_cells.tcl``, in the placed stage)::

   spare_cells: lattice rows 172.3 um apart, points 375.5 um apart along them
   spare_cells: 89 lattice points (28 pulled into the area), 2 added in holes, 80 kept with the 8 local ones
   spare_cells: 88 clusters, 1056 cells
   spare_cells: dfrtp    88 cells, every point within 188.4 um
   spare_cells: nand2   176 cells, every point within 184.3 um

``runs/pictures/placed_release2.png`` shows ``3_place.odb`` of this run
with only the spare cells and the copies drawn: the 88 clusters as small
marks on the lattice, in the band and in the gaps between the SRAMs, and
the ten blocks of copies as the larger marks in the band.

The placed stage's repair and report, slow corner, ideal clocks, wires
estimated from the placement (``flow/report_placed.tcl``)::

   report_placed: core_clk   setup WNS -0.02 ns
   report_placed: rx_fclk    setup WNS 0.134 ns
   report_placed: hclk       setup WNS 4.152 ns
   report_placed: worst path into the cycle-8 registers u_equalizer.u_ffe.g_tap[0].u_slice.update_i_copy[0]$_DFF_P_/D, slack 0.212 ns
   report_placed: worst path into the cycle-9 registers u_equalizer.u_ffe.g_tap[3].u_slice.u_lms.accumulator_q[3]$_DFFE_PN0P_/D, slack -0.020 ns

Release 1.0 read -0.173 ns at the same point. The worst cycle-9 path now
starts at the tap's own copy (``update_q_copy[5]`` of tap 3): 1.4 ns from
its clock to the select gates, through one ``buf_16`` and one ``inv_4``
inside the slice, then 9.7 ns of selection and adder. In release 1.0 the
same stage spent about 5.8 ns in wire repeaters and shared decoders across
the band before the adder. The cycle-8 paths into the copies, which now
carry the band-wide ``u`` nets, have 0.212 ns at this point, from 2.6 ns
into the digit registers of release 1.0 (``flow-0c0b595``); the copies
are ten loads per net, which the later stages' repair buffers.

Clock trees
-----------

The tree step built 268 ``core_clk`` leaves for 4,413 sinks and rebuilt no
broadcast net (release 1.0 rebuilt 47, all digit nets and their decodes)::

   clock_trees: core_clk root at (1396.1, 1047.2) um, 4 levels below it, 268 leaves for 4413 sinks (7 SRAM clock pins), leaves over 300 um split
   broadcast_trees: 0 nets rebuilt, 0 buffers removed, 0 added

Its repair took setup from -0.165 ns to +0.184 ns (against a margin of
0.2 ns) with propagated clocks, and inserted 19 hold buffers.

Global routing
--------------

The global route has no overflow on met1 to met4 (27.2% of the capacity in
use, 5.19 m of wire). The repair after it started at -1.520 ns with the
global route's parasitics and ended at +0.049 ns against its 0.2 ns margin,
and 5 more hold buffers went in. The stage took 1,722 s. In release 1.0
(``flow-7e0dae8``) the same repair started at -1.077 ns, ended at
-0.119 ns, and took 64 minutes of its stage.

``scripts/grt_paths.tcl`` read ``5_1_grt.odb`` with the global route's
parasitics at the slow corner (run as the flow's ``run`` target), grouping
the 2,000 worst ``core_clk`` endpoints by their startpoint's register::

   grt_paths: worst   0.038 ns  endpoints   743  from u_equalizer.u_ffe.g_tap
   grt_paths: worst   0.081 ns  endpoints    75  from u_equalizer.u_rotator.back_stage_q
   grt_paths: worst   0.157 ns  endpoints    75  from u_equalizer.u_rotator.back_stage_i
   grt_paths: worst   0.236 ns  endpoints   169  from u_equalizer.u_rotator.table_index
   grt_paths: worst path from u_equalizer.u_ffe.g_tap*.u_slice.update_?_copy*/CLK: 0.038 ns to u_equalizer.u_ffe.g_tap[5].u_slice.u_lms.accumulator_i[14]$_DFFE_PN0P_/D
   grt_paths: worst path into the copies: 0.081 ns from u_equalizer.u_rotator.back_stage_q[8]$_DFF_P_/Q
   grt_paths: widest net into a copy 1187 um, out of a copy 725 um (width plus height)

No path starts at the rotator's digit registers any more, since they are
gone, and no select net crosses the band: the widest net out of a copy
spans 725 um, against 1.5 to 1.8 mm for the digit nets of release 1.0. The
worst ``core_clk`` paths still start at the update error, now at the copies
of a tap, and end at that tap's accumulators (+0.038 ns here; release 1.0 read -0.119 ns at the same stage). The rest of
such a path is the tap's own encoding, selection and adder. A slice's
registers span 755 to 1,588 um, so a copy at their centre still drives its
selects over several hundred microns. The next best places for the copies
are the centres of the gates that each one drives, which was not tried. The
cycle-8 paths into the copies, which now cross the band, hold +0.081 ns.

Detailed routing
----------------

The router converged on its own to 0 markers in nine iterations, in
1,593 s (release 1.0: 1,496 s), the same course as release 1.0's route::

   [INFO DRT-0199]   Number of violations = 38885.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 20056.
   [INFO DRT-0199]   Number of violations = 18401.
   [INFO DRT-0199]   Number of violations = 2211.
   [INFO DRT-0199]   Number of violations = 176.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

ECO and fix stages
------------------

The ECO stage (``flow/eco.tcl``, 2,764 s) read the route with the kit's
maximum RC rules in a session of its own, added the port buffers and the
test clock mux of its edits, repaired setup on the extracted wires, mended
slew and ran two antenna rounds::

   eco: route left 0 markers and 61 antenna violations
   eco: routed worst setup 0.445 ns, hold 0.060 ns
   eco: repaired and routed, worst setup 0.222 ns on extracted wires (slow corner)
   eco: 46 nets over 0.9 ns of slew at the slow corner
   eco: 46 drivers sized up, 0 nets left over 0.9 ns
   eco: antenna round 1 started with 62 nets
   eco: antenna round 2 started with 5 nets
   eco: 0 antenna violations on the final route
   eco: final, on extracted wires worst setup 0.228 ns, hold 0.057 ns

The ECO of release 1.0's last flow (``flow-75b02af``, ``runs/setup.rst``)
read +0.094 ns on its routed database and ended at +0.027 ns, with broadcast
trees already rebuilt at the tree stage; here the route alone holds
+0.445 ns and the ECO ends at +0.228 ns.

The fix stage (``flow/fix.tcl``) of commit 5ad3ab8 stopped in its slew
step::

   fix: worst setup 0.228 ns on extracted wires (slow corner)
   fix: 25 nets over 0.9 ns of slew at the slow corner
   fix: slew 1.138 ns on _051174_: _135079_ from sky130_fd_sc_hd__o21ai_0 to sky130_fd_sc_hd__o21ai_1, now 0.670 ns
   fix: slew 1.070 ns on _050746_: _134648_ from sky130_fd_sc_hd__xor2_4 to sky130_fd_sc_hd__xor2_4, now 1.070 ns
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_fix.tcl, 140 EST-0104

Three scratch sessions on the ECO's output (``build/fixtry``, not
committed) found the cause. The same ``buf_16`` on the same net, with no
edit before it, went in without an error; one ``replace_cell`` of the first
net's driver followed by that buffer stopped with EST-0104, with and
without the setup repair before them. A cell replaced from Tcl leaves its
nets pending in the parasitics estimator, and ``insert_buffer``, which
edits under the estimator's incremental update, refuses to start while any
net is pending. Why release 1.0's fix stage, which also sized drivers and
inserted ten buffers, did not meet it was not looked into; its first net in
the order of slew was one that needed a buffer.

Three changes to the fix stage and the antenna rounds followed, each run on
this build's ECO output (the fix stage run by hand with the flow files of
its commit, then ``do-finish do-gds``), and each judged by a whole sign-off
run:

* 957da46: the slew step sizes every driver first, then reads the estimate
  and the extraction again (sizing changes no connection, so the extraction
  still holds for every net, and the pending list is emptied), then buffers
  the drivers that their strongest cell does not mend, and the setup repair
  comes last. The edit session ended with 16 cells sized, 9 buffers and 0
  nets over 0.9 ns. Sign-off (``signoff-957da46``) then failed two checks:

  - electrical: 1.074 ns at ``product_i[14]/D`` of tap 6. Given the twelve
    input pins of that net as load pins, ``insert_buffer`` had moved the
    eleven antenna diodes behind the buffer and left the one register,
    343 um from the driver, on the driver's net.
  - antenna: one net, an SRAM output (``u_metric_buf0.dout[8]``), 2% over
    on the met3 side area. The fix stage's first antenna round had started
    with 0 nets, yet the repair's margin put 58 diodes on nets near the
    limit, and the router's new pass broke the rule on a net that had met
    it. No round checked the route after that.

* a24c5f1: the antenna repair step repairs only when its count is above
  zero. The ECO stage's rounds started with 62 and 5 nets, so its course is
  unchanged.
* f124488: the slew buffer is inserted with the net and no load pins, so
  that it goes after the driver and takes the whole net; the step fails if
  the driver's net then holds more than the driver and the buffer.

With f124488 (``signoff-f124488``)::

   fix: 25 nets over 0.9 ns of slew at the slow corner
   fix: 16 cells replaced, extraction read again, worst setup 0.228 ns
   fix: 12 loads of u_equalizer.u_ffe.g_tap\[6\].u_slice.carry_save_i\[14\] behind fix_driver_23804 (sky130_fd_sc_hd__buf_16) beside its driver, now 0.244 ns before it and 0.144 ns after it
   fix: worst setup 0.228 ns after the slew repair (edited nets estimated), 9 driver buffers, 0 nets left over 0.9 ns
   fix: worst setup 0.228 ns after the repair (edited nets estimated)
   fix: 34 cells added or changed
   fix: antenna round 1 started with 1 nets
   eco: 25 diodes added at 1 nets that had diodes
   fix: antenna round 2 started with 0 nets
   eco: 0 antenna violations on the final route
   eco: final, on extracted wires worst setup 0.226 ns, hold 0.058 ns

The whole sign-off run on that database, with ``--record``, ended SIGNOFF
PASS with 29 checks passed, and its figures replaced release 1.0's in
``runs/signoff.csv``. Sign-off reads +0.628 ns of setup where the flow's
own extraction with the kit's maximum RC rules reads +0.226 ns.

Rebuild and sign-off
--------------------

``clean-4a154c5`` took 2 h 59 min from an empty ``build/`` to the GDS,
beside other runs on the machine: synthesis 99 s, floorplan 102 s, global
placement 108 s, placed stage 1,869 s, clock trees 286 s, global route
1,431 s, detailed route 1,561 s, ECO 3,106 s, fix stage 1,752 s and GDS
431 s. Its final database has the same SHA-256 as the one that
``signoff-f124488`` signed off (``7f3e720c675c5292``), and sign-off wrote
the same parasitics apart from the date in their headers.

Its whole sign-off run ``signoff-4a154c5`` ended SIGNOFF PASS with 30
checks passed (the record among them, within tolerance of
``runs/signoff.csv``) and frozen, rebuilt, levels and faults not
applicable; ``signoff/pending`` is empty::

   figures: bench_cycles_per_symbol=2 synth_cells=90323 die_area_um2=5.5261e+06 core_area_um2=5.4843e+06 cell_area_um2=6.9619e+05 wire_length_um=3.8783e+06 power_mw=97.745 period_ns=13.333 setup_slack_ns=0.62755 hold_slack_ns=0.063576 timed_endpoints=25840 exceptions=21 excepted_endpoints=4590 max_delays_ns=53.333
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run ``signoff-release-4a154c5`` (``--release``, in a run of its
own beside the first, on the same database and commit) ended SIGNOFF PASS
with the same 30 checks and figures.

The project's scripts on the same database, with sign-off's parasitics
where they read any:

* scan flush: all 8 chains shift on the final netlist (six ``core_clk``
  chains at a delay of 787 or 788, the ``rx_fclk`` chain at 405 and the
  ``hclk`` chain at 214), ``SCAN FLUSH PASS``;
* four-state check: 15,000 samples of the control outputs after reset,
  none unknown, ``FOUR STATE PASS``;
* clock targets at both corners: ``core_clk`` insertion 3.430 ns and skew
  0.590 ns at the slow corner, 1.268 ns and 0.157 ns at the fast corner;
  ``rx_fclk`` at the capture flops 1.350 ns and 0.297 ns, 0.460 ns and
  0.075 ns;
* lane report at both corners: every lane within 0.019 ns (slow) and
  0.007 ns (fast) of its edge's mean (``runs/lane_report.rst``, written by
  ``make lane-table`` with this run's name);
* spare report: 88 clusters, 1,056 cells, every point of the rows within
  184.3 to 188.4 um of a free spare of each kind, all fixed and
  do-not-touch;
* hand-off views: ``handoff: PASS``. The three reference port paths through
  each Liberty model agree with the routed database within 0.006 ns at
  every corner, and the netlist with its SPEF and constraints within
  0.005 ns in both modes. Before commit 4a154c5 the models counted each
  output's SDC load inside every arc, and the same check on
  ``signoff-f124488``'s database had failed at ``irq`` by 0.122 ns (see
  below).

Hand-off models
---------------

On ``signoff-f124488``'s database and parasitics, ``make handoff`` failed
its check of the slow model::

   handoff_check: dec_valid  core_clk   rise     4.214     4.244    +0.030  ok
   handoff_check: hrdata[0]  hclk       rise     5.658     5.710    +0.052  ok
   handoff_check: irq        hclk       rise     3.201     3.323    +0.122  FAIL

Release 1.0's views had passed the same check with +0.091 ns at ``irq``.
The slow model's ``irq`` arc read 3.201 ns at its smallest load index
(0.0005 pF), which is the routed database's arrival with the SDC's 0.030 pF
on the port, so the arcs held the SDC's load and the check added it again.
Setting the loads to 0 before ``write_timing_model`` changed nothing: in a
scratch session the arrival at ``irq`` stayed at 3.201 ns after
``set_load 0``, rose to 3.412 ns with 0.1 pF, and fell to 3.078 ns only
once the parasitics were read again, which OpenSTA reduces with the load
that the port had at the time. ``scripts/handoff_model.tcl`` now sets the
output loads to 0 and reads the parasitics again before it writes the model
(commit 4a154c5); the check then agrees within 0.006 ns at every corner::

   handoff_check: dec_valid  core_clk   rise     4.214     4.211    -0.004  ok
   handoff_check: hrdata[0]  hclk       rise     5.658     5.655    -0.003  ok
   handoff_check: irq        hclk       rise     3.201     3.200    -0.000  ok

Two trials before that moved nothing and were dropped: an ideal edge at the
clock ports for the model (the arrival stayed at 3.201 ns), and, in a trial
of the fix stage on this build, stronger drivers for every output port net
over 0.5 ns of slew, which took the ``irq`` register from ``sdfrtp_1`` to
``sdfrtp_2`` and left the check at +0.114 ns on the kit's own extraction.

Stage databases
---------------

Each stage printed the SHA-256 of the databases it wrote. In
``flow-5ad3ab8`` the placement, placed and tree stages ran two or three
times, after changes to files that were not inputs of their result (a
comment, and the bench entry of ``design.json``), and wrote the same bytes
each time. The fix stage of ``flow-5ad3ab8`` is the run by hand with the
files of f124488, and its output went through ``do-finish do-gds``.

.. list-table::
   :header-rows: 1

   * - Database
     - ``flow-5ad3ab8``, first 16 digits
     - ``clean-4a154c5``
   * - ``1_synth.odb``
     - 64d84005ce9f2a72
     - the same
   * - ``2_floorplan.odb``
     - 264e0df4f5349898
     - the same
   * - ``3_3_place_gp.odb``
     - 4e7ab198a0646128
     - the same
   * - ``3_4_place_resized.odb``
     - 9b755c74ea731178
     - the same
   * - ``3_5_place_dp.odb``
     - 4799b608a3d7a638
     - the same
   * - ``3_place.odb``
     - bf603300ca7a537b
     - the same
   * - ``4_cts.odb``
     - c9a92f0569824277
     - the same
   * - ``5_1_grt.odb``
     - 9996a3515e773217
     - ffad5a5a5fc10164
   * - ``5_2_route.odb``
     - cac86cc9ecd3edbb
     - the same
   * - ``5_route.odb`` (the ECO's output)
     - b3659147ebd9e454
     - the same
   * - ``5_route.odb`` (the fix stage's output), ``6_final.odb``
     - 7f3e720c675c5292
     - the same

The two builds first differ at ``5_1_grt.odb``, and only in bytes that do
not describe the design. The stage's logs are equal line for line except
for run times, and a scratch session that wrote both databases as DEF, as
a netlist and as a list of every net's route guides wrote equal files. The
route stage, which reads that database, wrote the same bytes in both
builds, and so did every stage after it. What else the global route stage
keeps in the database (its congestion grid, for example) was not compared.

Release 1.0's rebuild on this machine (``rebuild-706a396``, final database
``1df84bc54c26e6d1``) left its stage databases in place, and their SHA-256
digits are, for a later comparison: ``1_synth.odb`` d61a74c9e172c66b,
``2_floorplan.odb`` edacd030a325abdf, ``3_3_place_gp.odb`` d1397b0390270979,
``3_place.odb`` cd8edb3409fb02c5, ``4_cts.odb`` 4aeeb96ad111309c,
``5_1_grt.odb`` 834519e1336d1b71, ``5_2_route.odb`` caee63f7a5e5b21c,
``5_route.odb`` (after the ECO and fix stages) 1df84bc54c26e6d1. The run
``clean-46502c5`` recorded only its final database (``59afe9d91df6e6f3``),
so the first stage at which the two rebuilds of release 1.0 differ cannot be
found from the records; the stage hashes now kept by ``make`` will show it
for release 2.0.

Against release 1.1
-------------------

Release 1.1's figures are from ``signoff-rl-10ff2e1`` and the project's
scripts on its database (``runs/eco_replay_lost.rst``), release 2.0's from
``signoff-4a154c5`` and the scripts of ``clean-4a154c5`` with sign-off's
parasitics. Slack in ns; hold includes removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - ``func`` setup, slow / typical / fast
     - +0.048 / +1.263 / +1.362
     - +0.628 / +1.330 / +1.297
   * - ``func`` hold, slow / typical / fast
     - +0.250 / +0.115 / +0.054
     - +0.178 / +0.088 / +0.064
   * - ``shift`` setup, slow / typical / fast
     - +7.121 / +8.204 / +8.644
     - +7.018 / +8.135 / +8.591
   * - ``shift`` hold, slow / typical / fast
     - +0.296 / +0.149 / +0.062
     - +0.178 / +0.088 / +0.064
   * - worst ``func`` path
     - ``scan_in[6]`` to a falling-edge capture flop (+0.048)
     - in ``core_clk`` (+0.628)
   * - worst ``core_clk`` path and where it starts
     - +0.070, from the rotator's shared update digits to a tap 9
       accumulator
     - +0.628, from tap 2's own copy of ``u`` (``update_q_copy[2]``) to
       that tap's ``accumulator_i[15]``
   * - ``core_clk`` insertion and skew, slow corner (limits 3.5 and 0.6)
     - 3.301 and 0.528
     - 3.430 and 0.590
   * - ``core_clk`` insertion and skew, fast corner
     - 1.297 and 0.218
     - 1.268 and 0.157
   * - ``rx_fclk`` insertion and skew at the capture flops, slow corner
     - 1.540 and 0.205
     - 1.350 and 0.297
   * - largest lane deviation from the ten-lane mean, slow / fast
     - 0.078 / 0.033
     - 0.019 / 0.007
   * - synthesized cells
     - 91,454 (patched RTL; the layout is release 1.0's 92,395 and the ECO's
       104)
     - 90,323
   * - spare cells
     - none
     - 1,056 in 88 clusters, 184 to 189 um to each kind
   * - registers outside the scan chains
     - 9 (the flag)
     - none
   * - cell area, utilization
     - 0.714 mm2; 44.63% at the floorplan (release 1.0)
     - 0.696 mm2; 45.18% at the floorplan with the spares, 48.56% final
       (cells with taps, diodes and spares, and macros)
   * - wire length
     - 4,294,174 um
     - 3,878,318 um
   * - power on the workload (estimate), static drop
     - 98.48 mW, 0.240%
     - 97.75 mW, 0.243%
   * - CI
     - 12 min 8 s (``ci-10ff2e1``)
     - 11 min 29 s (``ci-4a154c5``, partly beside other runs)

The worst ``core_clk`` path no longer starts at a register that serves the
ten taps: it starts at a tap's own copy of the update error and ends in the
same tap, with 0.56 ns more slack than release 1.1's worst path. The
tightest figure of the release is now the ``core_clk`` skew at the slow
corner, 0.590 ns against 0.6 ns, which the project's clock report measures
over the flops and SRAM clock pins with the late arrival.

What was not run
----------------

The spare cells went through sign-off's DRC, LVS and antenna checks as part
of the whole runs above; no ECO that uses them was made. Why the routed
trial of release 1.0 with spares read -0.085 ns, where release 1.0 without
spares read +0.088 ns at the same stage, was not found; that trial's
worst paths were the digit paths that release 2.0 removes.
