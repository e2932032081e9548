Release 2.0: the respin run
===========================

Run ``flow-5ad3ab8`` takes the release 2.0 RTL through the flow of commit
5ad3ab8 from an empty ``build/flow``, stage by stage with ``make``, at the
pinned eight threads. Later commits of this record change no input of those
stages. The figures below are from its logs, with release 1.0's run
``flow-7e0dae8`` (placement to global routing) and ``signoff-650d6cb`` beside
them where the same figure exists.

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

The fix stage (``flow/fix.tcl``) stopped in its slew step::

   fix: worst setup 0.228 ns on extracted wires (slow corner)
   fix: 25 nets over 0.9 ns of slew at the slow corner
   fix: slew 1.070 ns on _050746_: _134648_ from sky130_fd_sc_hd__xor2_4 to sky130_fd_sc_hd__xor2_4, now 1.070 ns
   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco_fix.tcl, 140 EST-0104

The first net whose driver was already the strongest cell of its function
got a ``buf_16`` beside the driver by ``insert_buffer``, on a net with a
single load, and the next timing update stopped. The slew step of release
1.0 inserted ten such buffers without this error; a scratch test of it on
``flow-7e0dae8`` had met the same error once. The ECO stage's own slew step
had left no net over 0.9 ns on its estimate, so these 25 nets come from the
antenna diodes added after it, as in release 1.0. A scratch session that
read the same database and extraction, started the incremental route and
put the same ``buf_16`` on the same net without the repair and the sizing
before it did not fail (setup read +0.228 ns before and after), so the error
depends on the edits that come first in the stage. Its cause was not found
in this session, so the run has no GDS, and the slew of those 25 nets (up
to 1.138 ns against sign-off's 1.0 ns) is not mended.

Stage databases
---------------

Each stage printed the SHA-256 of the databases it wrote. The placement,
placed and tree stages ran two or three times in this run, after changes to
files that were not inputs of their result (a comment, and the bench entry
of ``design.json``), and wrote the same bytes each time.

.. list-table::
   :header-rows: 1

   * - Database
     - SHA-256, first 16 digits
   * - ``1_synth.odb``
     - 64d84005ce9f2a72
   * - ``2_floorplan.odb``
     - 264e0df4f5349898
   * - ``3_3_place_gp.odb``
     - 4e7ab198a0646128
   * - ``3_4_place_resized.odb``
     - 9b755c74ea731178
   * - ``3_5_place_dp.odb``
     - 4799b608a3d7a638
   * - ``3_place.odb``
     - bf603300ca7a537b
   * - ``4_cts.odb``
     - c9a92f0569824277
   * - ``5_1_grt.odb``
     - 9996a3515e773217
   * - ``5_2_route.odb``
     - cac86cc9ecd3edbb
   * - ``5_route.odb`` (the ECO's output)
     - b3659147ebd9e454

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-rl-10ff2e1``, ``eco-10ff2e1``)
     - Release 2.0 so far (``flow-5ad3ab8``, ``ci-9315637``)
   * - synthesized cells
     - 91,454 (patched RTL; the layout is release 1.0's 92,395 and the ECO's 104)
     - 90,323
   * - spare cells
     - none
     - 1,056 in 88 clusters, 184 to 189 um to each kind
   * - registers outside the scan chains
     - 9 (the flag)
     - none
   * - utilization at the floorplan
     - 44.63% (release 1.0)
     - 45.18% with the spares
   * - worst ``core_clk`` path at global routing
     - -0.119 ns (release 1.0)
     - +0.049 ns after the repair, from a tap's copy of ``u``
   * - setup and hold in each mode and corner, worst path after sign-off
     - +0.048089 ns (``scan_in[6]`` in ``func``), hold +0.053748 ns
     - sign-off not run; the ECO's own extraction at the slow corner reads
       +0.228 ns of setup and +0.057 ns of hold
   * - ``core_clk`` insertion and skew, ``rx_fclk`` figures, lanes
     - 3.301 and 0.528 ns; 1.540 and 0.205 ns; within 0.078 ns
     - not run
   * - power
     - 98.48 mW (estimate)
     - not run
   * - CI
     - 12 min 8 s (``ci-10ff2e1``)
     - 9 min 41 s

What was not run
----------------

The fix stage stopped (above), so there is no GDS of this run, and sign-off,
the project's reports on the final database, and ``make signoff`` from an
empty ``build/``. The spare cells have been through sign-off's equiv, rtl,
structure and gatesim checks and the early sign-off on placed trials, and
through constrained, placement and routing on a routed trial of release
1.0 with spares (scratch configurations, not committed), never through DRC,
LVS or the antenna check. On that routed trial setup read -0.085 ns where
release 1.0 without spares read +0.088 ns at the same stage, on the digit
paths that release 2.0 removes; whether the spares or the trial's own
settings caused it was not found.
