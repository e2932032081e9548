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
