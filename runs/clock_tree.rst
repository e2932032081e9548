core_clk clock tree for 3.5 ns insertion
========================================

The tree stage of the main build (the frozen netlist at 35% placement)
left ``core_clk`` at 4.91 ns of insertion at the slow corner against a
3.5 ns limit. The trace of its latest register showed where the time went::

   core_clk_trunk_0 .. core_clk_trunk_3   clkbuf_16 every 400 um   1.08 ns at the root
   clkbuf_regs_0, clkbuf_0                two buffers 12.8 um apart  1.85 ns
   clkbuf_1 .. clkbuf_6, clkbuf_leaf      seven levels               4.91 ns

Each ``clkbuf_16`` stage costs 0.3 to 0.5 ns at the slow corner whatever
wire it drives, and the RC of 1 mm of clock wire is about 20 ps. The tree
had twelve cells from the pin to the latest register. The fix is fewer
stages, each driving more wire, and the tree is now built by
``flow/clock_trees.tcl`` instead of the tree step (see the clock tree
section of the specification for the stage budget).

Each attempt ran the flow's tree stage (``do-cts`` of the repository
Makefile's ``cts`` target) in a scratch work folder from the main build's
``3_place.odb``, on four threads on CPUs 0 to 3. The clock targets report
(``make clock-targets``) read each result with parasitics estimated from
the placement. No attempt was routed.

Attempts
--------

``cts-clock-1``: a ``clkbuf_16`` at the pin drives the trunk to a root, and
the root drives a tree of ``clkbuf_16`` levels built by median bisection of
the sinks (fan-outs 2, 4, 4, 4, then leaves of 32 or 33 registers). The
SRAM clock pins are ordinary sinks of the nearest leaf. The line clock gate
hangs on the root net, with a tree one level shallower below it. Insertion
fell to 4.35 ns, and the stages were all slower than estimated, with
0.51 to 0.77 ns at the trunk, the root and the halves. The latest sinks
were the gated registers, because the ``sdlclkp_2`` gate drove 478 um of
wire to its tree's top buffer in 0.94 ns, so the skew was 0.94 ns.

``cts-clock-2``: the trunk, root, halves and quarters become ``clkinv_16``,
which is about 0.17 ns faster than ``clkbuf_16`` where the load is mostly
wire. The gated tree's top cell moves next to the gate, and its top two
levels become inverters too. Every path passes four inverters. The tree's
cells are marked do-not-touch, since the tree step clones every clock
inverter next to its loads. Insertion fell to 3.20 ns and skew to 0.53 ns,
with the gated registers still the latest (the gate took 0.62 ns).

``cts-clock-3``: the gate is sized up to ``sdlclkp_4``. Its stage fell to
0.54 ns, the latest sink is now an ordinary register, and the skew is
0.46 ns. This is the committed tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (main build)
     - ``cts-clock-1``
     - ``cts-clock-2``
     - ``cts-clock-3``
   * - ``core_clk`` insertion, slow (limit 3.5 ns)
     - 4.913
     - 4.348
     - 3.204
     - 3.135
   * - ``core_clk`` skew, slow (limit 0.6 ns)
     - 0.332
     - 0.939
     - 0.527
     - 0.457
   * - ``core_clk`` insertion, fast
     - 1.984
     - 1.733
     - 1.349
     - 1.349
   * - ``core_clk`` skew, fast
     - 0.165
     - 0.346
     - 0.199
     - 0.243
   * - SRAM ``clk0`` latency, slow
     - 4.632 to 4.853
     - 3.476 to 3.801
     - 2.740 to 3.025
     - 2.741 to 3.025
   * - ``rx_fclk`` insertion / skew at the capture flops, slow
     - 2.005 / 0.098
     - 2.005 / 0.098
     - 2.005 / 0.098
     - 2.005 / 0.098
   * - ``rx_fclk`` insertion / skew at the capture flops, fast
     - 0.726 / 0.067
     - 0.726 / 0.067
     - 0.726 / 0.067
     - 0.726 / 0.067
   * - Setup WNS before / after the repair (ns)
     - -0.376 / +0.003
     - -0.280 / +0.002
     - -0.251 / -0.100
     - -0.251 / -0.100
   * - Hold WNS before / after the repair (ns), hold buffers
     - -0.098 / +0.050, 37
     - -2.391 / +0.052, 77
     - -2.389 / +0.056, 17
     - -2.389 / +0.063, 19
   * - Tree stage time at four threads
     - 7:09 (eight threads)
     - 7:00
     - 6:14
     - 5:03

All figures are in ns. The "before" column is the main build's
``4_cts.odb`` read by the same report in the same way. The setup and hold
lines are the repair's own first and last rows in the tree stage's log,
with the flow constraints (test inputs free). Report lines of
``cts-clock-3``::

   clock_targets: core_clk: earliest 2.677 ns at u_equalizer.u_rotator.frequency[9]$_DFFE_PN0P_/CLK
   clock_targets: core_clk: latest 3.135 ns at u_metric_buffer.read_data[106]$_DFF_P_/CLK
   clock_targets: PASS, clock tree targets met at the slow corner

What limits it
--------------

The best figure is 3.135 ns, from ``cts-clock-3``. The path is six cells
from the pin (0.17 ns to the trunk input, then 0.37, 0.41, 0.56 and about
0.5 ns for each of the last three), and the wire each cell drives sets
most of its delay. Two things would take more off: a fan-out that follows
the wire instead of the sink count, so that sparse leaves (up to 862 um)
drive less, and a trunk on a layer that the estimate does not price at
met3. The skew of 0.46 ns comes from the same spread of leaf and level
wire between dense and sparse regions.

Open points
-----------

- Setup after the repair misses by 0.100 ns on one endpoint in attempts 2
  and 3: ``scan_in[6]`` into ``u_rx_capture.u_ddr.fall_sample[0]``'s scan
  input, an ``rx_fclk`` path that the flow constraints time in half a
  period with the test inputs free, and that sign-off times in ``shift``.
  The same path missed by 0.161 ns in run ``flow-d9f12ed``. Every
  ``core_clk`` path meets setup after the repair.
- Hold before the repair is -2.39 ns on the read pointer synchronizer
  (``u_sample_fifo.u_read_pointer_sync``), because ``core_clk`` now reaches
  its launching registers about 1.8 ns earlier than before against the
  same ``rx_fclk`` FIFO branch. The repair meets it with 19 buffers, and
  it should be checked again after routing.
- The trunk and root nets carry a non-default rule of twice the width and
  spacing on met3 and met4. With only those two layers in the rule,
  ``estimate_parasitics -global_routing`` crashed in ``layerRC`` (signal 11)
  on the pin segments of other layers, so the rule now names every routing
  layer at its default width on the others. Routed in run ``flow-drivers``
  (``runs/sram_pins.rst``) and extracted with the kit's maximum RC rules,
  the tree gives 3.034 ns of ``core_clk`` insertion and 0.515 ns of skew at
  the slow corner, and ``rx_fclk`` 1.845 ns and 0.031 ns at the capture
  flops. In the ECO of the same run, the first antenna repair added
  diodes and the router then stopped with ``[ERROR DRT-0206]
  checkConnectivity error`` on ``core_clk_root_clock``, the root net under
  the rule. The rule is therefore dropped, and the trunk and root are
  routed at the default width. No tree with the default width has been
  routed yet; by the estimate of the RC above, the wider wire saved tens
  of picoseconds at most.
- The drivers beside the SRAM pins, placed before the tree, were not in
  this placement.

The present RTL
---------------

Run ``flow-b46a8f7`` built the tree on the placement of the present RTL
(the replay correction, 92,402 cells) without the trunk rule. The clock
targets report on its tree-stage database, with wires estimated from the
placement, gives ``core_clk`` 3.151 ns of insertion and 0.479 ns of skew and
``rx_fclk`` 2.203 ns and 0.179 ns at the capture flops, at the slow corner.
It has not been routed.

Sign-off of the rebuilt tree
----------------------------

The first whole sign-off run with this tree, ``signoff-006567c`` on the final
database of ``flow-006567c``, failed the clock-pin slew bar at the typical
corner::

   FAIL  clocks       15 of 19 items passed, 764 s
         fail slew/func/tt_025C_1v80: 236.85 ps (at most 150), u_equalizer.u_ffe.g_tap[0].u_slice.u_lms.accumulator_q[22]$_DFFE_PN0P_/CLK; 1958 of 5194 pins over

The old tree of the tree step passed it in ``signoff-69e9b64``. Each leaf
``clkbuf_16`` here drives 32 or 33 registers over a span of up to 862 um
(the stage budget in the specification), and the stage budget was checked
for delay at the slow corner only, not for slew at the typical corner. With
sign-off's parasitics the tree gave 3.477 ns of insertion at the slow corner
(under 3.5 ns), and 0.886 ns of skew, over 0.6 ns, because of the ECO's
useful skew (``runs/setup.rst``); without those buffers the latest sink on
the route was at 3.072 ns and the skew 0.503 ns (own extraction).

Leaves for the clock-pin slew
-----------------------------

A ``clkbuf_16`` reaches 150 ps of output transition at the typical corner
at about 0.13 pF and a ``clkinv_16`` at about 0.2 pF (the kit's typical
Liberty). A leaf of 33 registers with its wire is about 0.2 pF. The leaf
slews of the sign-off run's database, read with its typical SPEF, were
0.19 to 0.30 ns on the leaves of 32 or 33 registers; the same database with
wires estimated from the placement read 6 to 11% higher on five leaves
compared, so the estimate at the tree stage errs on the safe side.

Sign-off counts the clock pins of registers only (5,194 pins): not the
SRAM ``clk0`` pins and not the clock pin of the line clock gate.

Each attempt below ran the flow's tree stage on the main build's
``3_place.odb`` (four threads for ``cts-clock-4``, eight for the others).
Clock-pin slew is the worst register clock pin at the typical corner with
wires estimated from the placement; the other figures come from the clock
targets report at the slow and fast corners.

``cts-clock-4``: 256 leaves of 16 or 17 registers on ``clkbuf_16`` (the
sixteenths get a fan-out of eight), and the test clock mux's ``core_clk``
input moved from a leaf to the root net (see the port-register spread in
``shift`` below). Six leaves stayed over 150 ps.

``cts-clock-5``: the sixteenths and leaves become ``clkinv_16``, so every
register path still passes six inverters; the gated leaves (10 registers)
stay ``clkbuf_16``, which keeps the gated branch even. The tree step's own
trees (``hclk`` and the ``rx_fclk`` FIFO branch) get clusters of at most 10
sinks within 80 um. This run also rebuilt the broadcast nets
(``runs/setup.rst``). 16 register clock pins on four leaves stayed over
150 ps; those leaves spanned 326 to 511 um.

``cts-clock-6``: a leaf whose registers span more than 300 um (width plus
height) is split in two at the median, each half on a cell of its own on
the same input net: 14 leaves were split, 270 in all. No register clock
pin is over 142 ps. This is the committed tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-clock-4``
     - ``cts-clock-5``
     - ``cts-clock-6``
   * - Leaves
     - 256 ``clkbuf_16``
     - 256 ``clkinv_16``
     - 270 ``clkinv_16``
   * - Worst register clock-pin slew, typical (limit 150 ps)
     - 167 ps (6 leaves over)
     - 156 ps (16 pins over)
     - 142 ps
   * - ``core_clk`` insertion / skew, slow (limits 3.5 / 0.6 ns)
     - 3.415 / 0.487
     - 3.339 / 0.411
     - 3.440 / 0.511
   * - ``core_clk`` insertion / skew, fast
     - 1.456 / 0.274
     - 1.457 / 0.275
     - 1.495 / 0.312
   * - ``rx_fclk`` insertion / skew at the capture flops, slow
     - 2.203 / 0.179
     - 2.203 / 0.179
     - 2.203 / 0.179
   * - Setup WNS before / after the tree stage's repair (ns)
     - -0.495 / +0.185
     - not read
     - -0.303 / +0.163

The stage delays of ``cts-clock-6`` at the slow corner are in the stage
budget of the specification. Insertion at 3.44 ns leaves 60 ps to the
limit by the estimate; the routed tree of ``flow-006567c`` read about 2%
less than its tree-stage estimate.

The port-register spread in ``shift``
-------------------------------------

In ``shift`` the test clock mux passes ``core_clk`` to the ``rx_fclk``
trees. With its input on a leaf, the FIFO's registers were reached through a
whole ``core_clk`` path, the mux and the FIFO tree (4.93 ns at the slow
corner), 2.06 ns later than the mean of the ``core_clk`` port registers
(2.87 ns), against sign-off's 1.2 ns. The mux input now hangs on the root
net, which takes about 1.4 ns of path off the FIFO branch in ``shift``
and changes nothing in ``func``, where the mux passes ``rx_fclk``.

Sign-off of ``cts-clock-6``
---------------------------

Run ``flow-7e0dae8`` routed this tree, and its whole sign-off run
``signoff-7e0dae8`` passes the clock checks: every register clock pin is
under 150 ps at the typical corner, and the port registers stand within
their bars of the mean in ``func`` and ``shift``. The project's clock report
on the final database with sign-off's parasitics::

   clock_targets: core_clk insertion       3.304 ns   3.500 ns  ok
   clock_targets: core_clk skew            0.523 ns   0.600 ns  ok
   clock_targets: rx_fclk insertion        1.541 ns   3.000 ns  ok
   clock_targets: rx_fclk skew             0.205 ns   0.500 ns  ok
   clock_targets: PASS, clock tree targets met at the slow corner
   clock_targets: core_clk insertion       1.298 ns   3.500 ns  ok
   clock_targets: core_clk skew            0.216 ns   0.600 ns  ok
   clock_targets: PASS, clock tree targets met at the fast corner

Before the ECO, the routed tree read with the ECO's extraction of the
kit's maximum RC and the typical Liberty (a bound above sign-off's nominal
RC) had its worst register clock pin at 149.8 ps.

Release 2.1: trees for the clock gates
--------------------------------------

Release 2.1 adds 57 ``core_clk`` clock gates and leaves 1,091 of the 5,344
flops ungated. The trial build ``trial-a`` (the merged RTL and this flow)
stopped at the tree step with ``CTS-0056``, because the FIFO gates' net
names reached it inside the braces of a Tcl list. Every run below starts
from that build's ``3_place.odb``. The ``hook`` runs time the tree hook alone,
on the global placement (``hook-gp``) or the placed database
(``hook-place``), with wires estimated from the placement at the slow
corner. The ``cts-gates`` runs are the flow's tree stage (``make cts``) with
its repair, and their figures come from the clock targets report at both
corners. The logs and databases of these runs were kept outside the repository.

Where the gates hang
~~~~~~~~~~~~~~~~~~~~

``hook-gp-3`` hung each local gate (at most 120 sinks within 800 um) on the
quarter net that holds most of its sinks, its ``clkbuf_16`` leaves beside
it, in place of the sixteenth and the leaf. An ``sdlclkp_4`` takes 0.39 ns
unloaded and 0.57 ns at 60 fF at the slow corner, and a ``clkbuf_16`` leaf
0.37 to 0.42 ns, against 0.13 to 0.23 ns for a ``clkinv_16``, so the gated
groups came 0.3 to 0.4 ns after the ungated registers (3.0 to 3.8 ns against
2.64 to 3.46 ns). Slowing the ungated tree to match would have put the
insertion near 3.6 ns. On the side root, in place of the half, the gate and
three light stages come early instead (``hook-gp-a1``: groups from 2.45 ns),
and early branches can be slowed. Every register group therefore hangs on
the side root, and the SRAM gates, with one sink each, on the quarter net
nearest their ``clk0`` pins.

Balance
~~~~~~~

The balance step slows early quarters, levels and gates one step a round
while no branch passes the latest register. Two findings shaped it:

* Editing a net leaves it without wire until the next estimate. Deciding
  each branch right after the previous one's edit timed every later gate
  without the side root's 0.35 pF of wire, and the gates were stepped to
  the end of their list (``hook-gp-4``, skew 1.85 ns). The step now decides
  every branch on one timing.
* A smaller cell has a smaller input, so slowing a branch speeds up its
  neighbours. Slowing register leaves as well left the earliest register
  0.19 ns earlier (``hook-place-9``), and the phases run twice.

Splitting sparse leaves again until each half spans 300 um split 100 leaves
instead of 36 and put the latest register at 3.53 ns instead of 3.25 ns
(``hook-place-6`` against ``hook-place-5``), so each leaf is split once.

Runs of the tree stage
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cts-gates-1`` (46c91e1)
     - ``cts-gates-2`` (0ac664f)
   * - ``core_clk`` insertion / skew, slow (targets 3.35 / 0.45 ns)
     - 3.193 / 0.481
     - 3.193 / 0.379
   * - earliest sink, slow
     - 2.713 ns, tap 8's products
     - 2.814 ns, ungated (``u_sample_store.buffer_din1[8]``)
   * - latest sink, slow
     - 3.193 ns, ungated (``u_sample_fifo.read_binary[0]``)
     - 3.193 ns, ungated (``u_sample_fifo.read_binary[0]``)
   * - ``core_clk`` insertion / skew, fast
     - 1.385 / 0.288
     - 1.385 / 0.262
   * - gated groups outside the ungated range, slow
     - 1 (tap 8's products from 2.713 ns)
     - none
   * - SRAM ``clk0`` against its read data registers, slow / fast
     - -0.080 to +0.015 / not read
     - -0.080 to +0.015 / -0.086 to -0.058
   * - ``rx_fclk`` capture insertion / skew, slow
     - 1.608 / 0.086
     - 1.608 / 0.086
   * - setup / hold after the stage's repair (ns)
     - +0.141 / +0.050, 29 hold buffers
     - +0.140 / +0.051, 26 hold buffers
   * - gated leaves (``clkbuf_16``)
     - 580
     - 486

In ``cts-gates-1`` tap 8's products sat on sixteen leaves of six registers,
and even with ``clkinv_1`` levels their earliest leaf came 0.10 ns before
the ungated registers. ``cts-gates-2`` gives groups of 24 to 149 sinks eight
leaves. Its per-group ranges at the slow corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Range (ns)
   * - ungated registers
     - 1,091
     - 2.814 to 3.193
   * - ``u_decoder_port.g_skid[0].u_skid_gate``
     - 33
     - 3.110 to 3.192
   * - ``u_decoder_port.g_skid[1].u_skid_gate``
     - 33
     - 3.107 to 3.135
   * - ``u_decoder_port.g_skid[2].u_skid_gate``
     - 33
     - 3.095 to 3.123
   * - ``u_decoder_port.g_skid[3].u_skid_gate``
     - 33
     - 3.135 to 3.178
   * - ``u_decoder_port.u_data_gate``
     - 32
     - 3.045 to 3.089
   * - ``u_equalizer.u_demapper.u_lookup_gate``
     - 106
     - 3.070 to 3.092
   * - ``u_equalizer.u_demapper.u_metric_gate``
     - 32
     - 2.871 to 3.107
   * - ``u_equalizer.u_ffe.g_tap[0].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 2.923 to 3.045
   * - ``u_equalizer.u_ffe.g_tap[0].u_slice.u_product_gate``
     - 98
     - 2.971 to 3.017
   * - ``u_equalizer.u_ffe.g_tap[0].u_update_gate``
     - 56
     - 2.883 to 3.134
   * - ``u_equalizer.u_ffe.g_tap[1].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.022 to 3.130
   * - ``u_equalizer.u_ffe.g_tap[1].u_slice.u_product_gate``
     - 98
     - 3.055 to 3.175
   * - ``u_equalizer.u_ffe.g_tap[1].u_update_gate``
     - 56
     - 2.997 to 3.129
   * - ``u_equalizer.u_ffe.g_tap[2].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 2.897 to 3.156
   * - ``u_equalizer.u_ffe.g_tap[2].u_slice.u_product_gate``
     - 98
     - 2.987 to 3.165
   * - ``u_equalizer.u_ffe.g_tap[2].u_update_gate``
     - 56
     - 2.984 to 3.085
   * - ``u_equalizer.u_ffe.g_tap[3].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.019 to 3.080
   * - ``u_equalizer.u_ffe.g_tap[3].u_slice.u_product_gate``
     - 98
     - 2.861 to 3.074
   * - ``u_equalizer.u_ffe.g_tap[3].u_update_gate``
     - 56
     - 2.824 to 3.118
   * - ``u_equalizer.u_ffe.g_tap[4].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.069 to 3.132
   * - ``u_equalizer.u_ffe.g_tap[4].u_slice.u_product_gate``
     - 98
     - 3.073 to 3.148
   * - ``u_equalizer.u_ffe.g_tap[4].u_update_gate``
     - 56
     - 3.019 to 3.145
   * - ``u_equalizer.u_ffe.g_tap[5].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.040 to 3.150
   * - ``u_equalizer.u_ffe.g_tap[5].u_slice.u_product_gate``
     - 98
     - 2.870 to 3.163
   * - ``u_equalizer.u_ffe.g_tap[5].u_update_gate``
     - 56
     - 2.879 to 3.182
   * - ``u_equalizer.u_ffe.g_tap[6].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 2.899 to 3.119
   * - ``u_equalizer.u_ffe.g_tap[6].u_slice.u_product_gate``
     - 98
     - 2.965 to 3.112
   * - ``u_equalizer.u_ffe.g_tap[6].u_update_gate``
     - 56
     - 2.916 to 3.124
   * - ``u_equalizer.u_ffe.g_tap[7].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.022 to 3.071
   * - ``u_equalizer.u_ffe.g_tap[7].u_slice.u_product_gate``
     - 98
     - 2.855 to 3.166
   * - ``u_equalizer.u_ffe.g_tap[7].u_update_gate``
     - 56
     - 2.990 to 3.114
   * - ``u_equalizer.u_ffe.g_tap[8].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.012 to 3.048
   * - ``u_equalizer.u_ffe.g_tap[8].u_slice.u_product_gate``
     - 98
     - 2.854 to 3.121
   * - ``u_equalizer.u_ffe.g_tap[8].u_update_gate``
     - 56
     - 2.836 to 3.046
   * - ``u_equalizer.u_ffe.g_tap[9].u_slice.u_lms.u_accumulator_gate``
     - 48
     - 3.027 to 3.117
   * - ``u_equalizer.u_ffe.g_tap[9].u_slice.u_product_gate``
     - 98
     - 2.874 to 3.115
   * - ``u_equalizer.u_ffe.g_tap[9].u_update_gate``
     - 56
     - 3.025 to 3.080
   * - ``u_equalizer.u_ffe.u_encode_gate``
     - 300
     - 3.003 to 3.162
   * - ``u_equalizer.u_ffe.u_line_gate``
     - 320
     - 2.936 to 3.146
   * - ``u_equalizer.u_ffe.u_output_gate``
     - 32
     - 2.911 to 3.179
   * - ``u_equalizer.u_ffe.u_tree_gate``
     - 108
     - 2.918 to 3.153
   * - ``u_equalizer.u_power.u_square_gate``
     - 33
     - 2.993 to 3.133
   * - ``u_equalizer.u_rotator.u_back_gate``
     - 70
     - 3.025 to 3.120
   * - ``u_equalizer.u_rotator.u_gain_gate``
     - 41
     - 3.058 to 3.104
   * - ``u_equalizer.u_rotator.u_result_gate``
     - 46
     - 3.019 to 3.106
   * - ``u_equalizer.u_rotator.u_rotation_gate``
     - 192
     - 3.001 to 3.152
   * - ``u_equalizer.u_slicer.u_decision_gate``
     - 41
     - 2.892 to 3.089
   * - ``u_metric_buffer.g_din[0].u_din_gate``
     - 32
     - 2.983 to 3.011
   * - ``u_metric_buffer.g_din[1].u_din_gate``
     - 32
     - 3.008 to 3.013
   * - ``u_metric_buffer.g_din[2].u_din_gate``
     - 32
     - 3.001 to 3.019
   * - ``u_metric_buffer.g_din[3].u_din_gate``
     - 32
     - 3.015 to 3.035
   * - ``u_metric_buffer.u_metric_buf0.u_macro_gate``
     - 1
     - 3.036 to 3.036
   * - ``u_metric_buffer.u_metric_buf1.u_macro_gate``
     - 1
     - 2.937 to 2.937
   * - ``u_metric_buffer.u_metric_buf2.u_macro_gate``
     - 1
     - 3.011 to 3.011
   * - ``u_metric_buffer.u_metric_buf3.u_macro_gate``
     - 1
     - 2.908 to 2.908
   * - ``u_sample_store.u_sample_buf0.u_macro_gate``
     - 1
     - 3.001 to 3.001
   * - ``u_sample_store.u_sample_buf1.u_macro_gate``
     - 1
     - 3.010 to 3.010
   * - ``u_tap_store.u_tap_ram.u_macro_gate``
     - 1
     - 2.876 to 2.876

SRAM ``clk0`` against the mean clock of the registers at its ``dout0`` pins
on ``cts-gates-2`` (ns):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``clk0``, slow
     - registers, slow
     - difference, slow
     - difference, fast
   * - ``u_metric_buffer.u_metric_buf0``
     - 3.036
     - 3.021
     - +0.015
     - -0.084
   * - ``u_metric_buffer.u_metric_buf1``
     - 2.937
     - 2.973
     - -0.036
     - -0.086
   * - ``u_metric_buffer.u_metric_buf2``
     - 3.011
     - 3.000
     - +0.010
     - -0.078
   * - ``u_metric_buffer.u_metric_buf3``
     - 2.908
     - 2.989
     - -0.080
     - -0.081
   * - ``u_sample_store.u_sample_buf0``
     - 3.001
     - 3.049
     - -0.048
     - -0.058
   * - ``u_sample_store.u_sample_buf1``
     - 3.010
     - 3.014
     - -0.004
     - -0.066
   * - ``u_tap_store.u_tap_ram``
     - 2.876
     - 2.906
     - -0.030
     - -0.073

What is left
~~~~~~~~~~~~

* No tree of release 2.1 has been routed. Release 2.0's routed skew came
  out about 0.1 ns above its tree-stage figure, which ``cts-gates-2`` leaves
  room for (0.379 ns against 0.55 ns).
* At the fast corner twelve gated groups and the tap store's ``clk0`` start
  up to 0.05 ns before the earliest ungated register; the balance works at
  the slow corner only.
* The balance slowed 72 gated levels to ``clkinv_1`` and put delay cells in
  front of 12 gates. The ``clkinv_1`` outputs have edges of up to 1.38 ns at
  the slow corner, and their on-chip variation at sign-off is not known yet.
* 19 of the 81 ungated leaves still span more than 300 um after one split
  (up to 1,084 um, eight or nine registers each), and no clock-pin slew was
  read at the typical corner on these runs.
* Metric buffers 0 to 2 hang on a quarter that does not clock their read
  data registers, so their ``clk0`` shares at most the trunk, the root and a
  half with those registers (design review PR-2).

Routed: ``clean-ebe1aca``
~~~~~~~~~~~~~~~~~~~~~~~~~

The rebuild ``clean-ebe1aca`` wrote the same tree-stage database as the
build of ``cts-gates-2``'s commit, and routed it with 0 markers. The clock
report on its routed database before the ECO, with the ECO's extraction of
the kit's maximum and minimum RC, misses the targets at the slow corner::

   clock_targets: core_clk: earliest 2.630 ns at u_metric_buffer.read_data[76]$_DFF_P_/CLK
   clock_targets: core_clk: latest 3.588 ns at u_equalizer.u_ffe.g_tap[4].u_slice.product_i[38]$_DFF_P_/CLK
   clock_targets: core_clk insertion       3.588 ns   3.450 ns  FAIL
   clock_targets: core_clk skew            0.958 ns   0.550 ns  FAIL

At the fast corner it passes (1.309 ns and 0.304 ns). By group at the slow
corner, the ungated registers moved from 2.814 to 3.193 ns at the tree stage
to 2.630 to 3.106 ns, and 13 gated groups now fall outside that range, the
latest tap 4's products (3.237 to 3.588 ns) and tap 1's (3.276 to 3.317 ns).
Each SRAM ``clk0`` lies from 0.031 ns before to 0.167 ns after the mean of
its read data registers. The balance step matched the branches on the
placement estimate by slowing them with small inverters (72 ``clkinv_1``
levels) and delay cells, whose delay grows with the real wire load far more
than a ``clkinv_16``'s, so the match does not survive routing. The ECO's
first timing of the same database read +0.279 ns of setup and +0.031 ns of
hold, so the skew costs no slack yet, but the clock targets fail.

Why the routed tree moved: scratch reads of ``clean-ebe1aca``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scratch scripts timed every ``core_clk`` tree cell and every group on three
databases of ``clean-ebe1aca`` at the slow corner: the tree stage's with the
placement estimate, the global route's with the global-route estimate, and
the routed one before the ECO with the ECO's extraction.

* Wire layers. ``report_wire_length`` on the routed database put 57% of the
  gated trees' wire and 53% of the register tree's on met1 and met2. Most
  of that is on the leaves, which the global router keeps off the clock
  layers (met3 and met4) by design, but some nets above the leaves went low
  too: the net from tap 1's product gate to its two level cells, 1,315 um,
  lay 74% on met1 and met2 (its guides are a met1 and met2 staircase in a
  scratch global route of the same tree-stage database), and tap 4's 67%.
  Such a net's wire delay read 0.227 ns routed against 0.025 ns estimated.
* Small cells on those wires. Tap 4's products came 0.44 ns later than the
  estimate, most of it in a ``clkinv_2`` level whose delay rose from 0.58 to
  0.91 ns.
* The global-route estimate foresaw the routed groups far better: their
  earliest and latest sinks moved by -0.05 ns on average (standard
  deviation 0.08 ns, from -0.17 to +0.17 ns) from the global route to the
  routed database, and it already showed the skew (2.656 to 3.439 ns).

Gates carry the balance: ``tree-r22a`` and ``tree-r22b``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes followed. The balance slows only the register tree's levels
with smaller inverters; a gated group is slowed at its gate, by delay cells
in front of the gate, on nets of a few microns. And the gate steps became a
finer ladder (``scripts/gate_steps.py`` gives each step's delay).

* ``tree-r22a`` (commit c676bdf, the first ladder, with ``sdlclkp_2``
  rows): at the tree stage two groups stayed outside the registers' 2.814
  to 3.193 ns (the line gate's, 2.744 to 3.086 ns, whose own leaves spread
  over 0.34 ns, and the encode gate's, 2.658 to 2.876 ns). An ``sdlclkp_2``
  in place of the ``sdlclkp_4`` added 0.33 ns to the encode gate's group,
  whose gate drives two top cells, against 0.16 ns in the table, and took
  it past the latest register. Global route (``make grt``, 1,200 s, no
  overflow, -0.002 ns after repair): all sinks 2.623 to 3.215 ns by the
  global-route estimate (0.592 ns), against 2.656 to 3.439 ns for
  ``clean-ebe1aca``.
* ``tree-r22b`` (commit a3652fb): the gate stays an ``sdlclkp_4`` and the
  steps are chains of one or two clock delay cells. At the tree stage the
  registers read 2.814 to 3.193 ns, and two groups lie outside: the line
  gate's (2.733 to 3.075 ns) and tap 0's update (2.788 to 3.069 ns). Global
  route (1,063 s, no overflow, +0.111 ns of setup and +0.051 ns of hold
  after its repair): all sinks 2.619 to 3.300 ns by the global-route
  estimate, the registers 2.619 to 3.131 ns, and tap 1's products again the
  latest group (3.267 to 3.300 ns). The tree stage's balance alone does not
  hold the routed skew, on either ladder.

The ECO then trims the tree on its extraction (``flow/eco_edits.tcl``, item
5): leaves of the register tree that start more than 0.25 ns before the
latest register take a delay cell, the gates move along the same ladder,
then the gated trees' leaves are trimmed as the register tree's. Scratch
trials of the procedure:

* on ``tree-r22b``'s tree-stage database with the placement estimate: all
  ``core_clk`` sinks from 2.733 to 3.193 ns to 2.941 to 3.210 ns;
* on the routed database of ``clean-ebe1aca`` with its extraction (its tree
  on the old ladder): registers from 2.630 to 3.106 ns to 2.687 to 3.106 ns,
  all sinks to 2.687 to 3.433 ns, since tap 4's products had no step to
  give back. The earliest register moved from 2.806 to 2.687 ns during the
  gated leaves' phase, so the register tree's leaves now get a second pass.
* A net whose pins change loses its parasitics in the timer: without taking
  the extraction again after each round, the trial read the registers 0.4 ns
  early under each edited quarter. The trim reads the slow corner's
  extraction again after every round.
* Delay cells in front of the leaves of the register tree load their
  drivers with a twentieth of a ``clkinv_16``'s input, which speeds the
  driver's other leaves. In these trials the timer showed that only as far
  as the estimate or extraction read again after each round could: a net
  whose pins moved keeps the wires that the extraction gave its old pins.

Routed: ``tree-r22b`` with the trim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tree-r22b`` went on in the same build (``make signoff
SIGNOFF_FLAGS=--record``; build folder taken over from ``clean-ebe1aca``
with the stages through placement unchanged by their stamps). Route:
0 markers, 2,045 s. The ECO (commit 5b7e03a, 3,496 s):

* first timing on its extraction: +0.233 ns setup, +0.025 ns hold; the
  registers 2.582 to 3.225 ns before the trim (0.643 ns);
* the trim: 68 and 35 leaves stepped, then 18 gates, 78 gated leaves and 34
  leaves again; its own reading at the end, on the extraction from before
  the edits: registers 2.820 to 3.225 ns, all ``core_clk`` sinks 2.820 to
  3.236 ns; hold -0.035 ns, which the ECO's repair took to +0.065 ns;
* 165 cells added and 1,729 nets routed again, 0 markers; a first try
  (commit c13e3f1) stopped at the placement check, since five delay cells
  that took the name, cell and place of tree-stage cells were locked on top
  of others (mended: the trim's cells are neither locked nor kept);
* the antenna rounds failed their placement check on a diode that the
  antenna repair put against an SRAM tie cell's padding, so the ECO kept
  its database from before them (5 antenna violations on its final route;
  the fix stage now legalises such cells again, commit 3e72f55).

The project's clock report on the ECO's output with the fix stage's
extraction (the kit's maximum RC), slow corner::

   clock_targets: core_clk: earliest 2.510 ns at u_core_control.run_state[1]$_SDFFE_PN0P_/CLK
   clock_targets: core_clk: latest 3.270 ns at u_equalizer.u_ffe.line_q[50]$_DFF_P_/CLK
   clock_targets: core_clk insertion       3.270 ns   3.450 ns  ok
   clock_targets: core_clk skew            0.760 ns   0.550 ns  FAIL

The twelve earliest leaves (2.510 to 2.629 ns) all sit under ``clkinv_2``
sixteenths of quarters 0_2 and 0_3 whose two leaves both took a
``clkbuf_4``: the sixteenth's load fell from 0.077 to 0.004 pF, and it sped
up by more than the delay cells added. The trim did not see this, since it
timed its edits on the extraction from before them, where the moved pins
have no wire. The latest sinks are the line gate's (3.270 ns). The leaf
phases are now off (``DEMOD_ECO_LEAF_STEPS`` empty); the gate phase stays,
since a gate's delay cells take the place of the gate's own pin on a short
net.

What the routed figures say for the next tree:

* The register tree alone spread over 0.643 ns once routed (0.379 ns by the
  estimate at the tree stage, 0.512 ns by the global-route estimate), so
  no trim of the gates alone can reach 0.55 ns.
* An edit after routing that keeps each net's load and pins, such as a
  change of master in place on the sixteenths (whose nets the extraction
  then still describes), or a delay chain whose first cell has a
  ``clkinv_16``'s input, would keep the trim's timing true. Neither has
  been run.

Leaf chains that keep the load: ``tree-r22c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tree-r22c`` (commit b77641c) ran the ECO stage again on ``tree-r22b``'s
routed database (a copy of its build folder, the stages through routing
unchanged by their stamps), with the register tree's leaf chains starting
with a ``clkinv_16`` (then a ``clkinv_8``, ``clkinv_4`` or ``clkinv_2``),
and the gated leaves' chains as before. The trim stepped 68, 31 and 20
leaves, 18, 5 and 1 gates and 78 and 6 gated leaves, and read all
``core_clk`` sinks at 2.905 to 3.236 ns at its end; the ECO added 259 cells
and routed 1,827 nets again (+0.166 ns setup on its extraction after its
repair). The project's clock report on the ECO's routed edits
(``5_4_eco_repaired.odb``, before its antenna rounds, which leave the tree
alone) with a fresh extraction of the kit's maximum RC::

   clock_targets: core_clk: earliest 2.915 ns at u_sample_store.u_sample_buf0.u_macro/clk0
   clock_targets: core_clk: latest 3.265 ns at u_equalizer.u_ffe.line_q[50]$_DFF_P_/CLK
   clock_targets: core_clk insertion       3.265 ns   3.450 ns  ok
   clock_targets: core_clk skew            0.350 ns   0.550 ns  ok

At the fast corner, with the kit's minimum RC: 0.188 ns of skew and
1.259 ns of insertion (rx_fclk 0.365 to 0.444 ns). So the trim's own
reading (0.331 ns) held through routing within 0.02 ns once the edits kept
each driver's load. The fix stage then ran on it (1,699 s; 4 nets over the
antenna limit at its first round, 0 on its final route), and the clock
report on its output (``5_route.odb``) with a fresh extraction of the
kit's maximum RC read 0.363 ns of skew and 3.262 ns of insertion at the
slow corner (earliest 2.899 ns at metric buffer 3's ``clk0``, latest
3.262 ns in the line gate's group). The GDS, sign-off and the project's
other scripts on this configuration have not been run, and its clock-pin
slew at the typical corner has not been read.


Release 2.1's final database
----------------------------

``clean-82f2748`` built main's flow from an empty ``build/``. Its ECO
trim spread the registers over 2.815 to 3.159 ns and every ``core_clk``
sink over 2.815 to 3.267 ns on its own extraction. Sign-off of that
database found ten register clock pins over 150 ps at the typical corner
on two long leaves::

   fail slew/func/tt_025C_1v80: 163.01 ps (at most 150), u_metric_buffer.buffer_address[2][1]$_SDFFCE_PN0P_/CLK; 10 of 5348 pins over

Read with sign-off's parasitics, the two leaves (``core_clk_root_1_2_0_0``
and ``core_clk_root_1_0_0_0_split``, eight and nine registers) read 0.277
and 0.269 ns at the slow corner, and the worst leaf under the bar 0.232 ns.
Splitting every leaf half over 300 um at the tree stage (``trial-ecc4801``,
30 more leaves) put two sixteenths over their capacitance limit (237.2 fF
against 217 fF) with 1.501 ns of slew at their leaves. The fix stage now
splits the few leaves over 0.22 ns at the slow corner on the routed
database (three in ``flow-c01d9c4``), which kept hold at the fast corner at
+0.055 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-clean-82f2748``
     - ``signoff-c01d9c4``
   * - worst register clock-pin slew, typical (limit 150 ps)
     - 163.01 ps, 10 pins over
     - 147.2 ps
   * - ``core_clk`` insertion / skew, slow, sign-off's parasitics
     - not read
     - 3.278 / 0.481 ns
   * - ``core_clk`` insertion / skew, fast
     - not read
     - 1.259 / 0.216 ns
