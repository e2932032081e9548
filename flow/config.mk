# Demodulator flow settings

# Design
export DESIGN_NAME = demod
export DESIGN_NICKNAME = demod
export PLATFORM = sky130hd
export NUM_CORES = 8
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/demod_flow.sdc
export DEMOD_FLOW_SDC = flow/demod_flow.sdc

# Views
# The top Makefile writes run-time copies of the SRAM views: Liberty without
# the 0.04 ns input slew limit, and LEF with an antenna gate area on inputs.
VIEWS = $(WORK_HOME)/views
SRAM_2K = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_1K = sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(VIEWS)/$(SRAM_2K).lef $(VIEWS)/$(SRAM_1K).lef
export ADDITIONAL_LIBS = $(VIEWS)/$(SRAM_2K)_TT_1p8V_25C.lib $(VIEWS)/$(SRAM_1K)_TT_1p8V_25C.lib

CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(VIEWS)/$(SRAM_2K)_TT_1p8V_25C_fast.lib $(VIEWS)/$(SRAM_1K)_TT_1p8V_25C_fast.lib

# Synthesis
# Map at the slow corner, where the clock is set. The platform assigns
# LIB_FILES unconditionally, hence the override.
override export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 13333

# Timed after electrical repair and before placement, the default scripts left
# core_clk at -3.0 ns with 47k cells, and an empty adder map alone at -3.6 ns.
# With -noabc and the area script (which maps for delay) as well, the empty
# adder map reached -0.8 ns for a quarter more cell area and 2.2 times the
# cells. Hierarchical synthesis with the same settings gave -6.4 ns.
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# The rotation table's two quarter-wave ROMs (512 entries of 9 bits) are
# constants that map to logic, above the stock guard of 4,096 bits.
export SYNTH_MEMORY_MAX_BITS = 4608

# Floorplan
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_keepout.tcl

export DEMOD_UTILIZATION = 0.45
# Outline frozen with the RTL: the 703 rows that 45% gave the frozen netlist,
# a die of 2,879.14 x 1,919.35 um whatever a later synthesis gives
export DEMOD_CORE_ROWS = 703
export DEMOD_ASPECT = 1.5
export DEMOD_KEEPOUT = 180 140
export DEMOD_MACRO_GAP = 60
export DEMOD_EDGE_CHANNEL = 14

# Setup repair before placement sees the reset and scan enable nets unbuffered
# and moved nothing in six minutes. Drop ABC's buffers instead and let the
# repair after placement rebuild them.
export REMOVE_ABC_BUFFERS = 1

# Each SRAM as role, instance name key and orientation. Port 0 faces the
# central band in both rows, and the west-face pins of the two buffers at the
# west corners face east.
export DEMOD_MACROS = \
  sample_buffer_0:sample_buf0:MY \
  metric_buffer_0:metric_buf0:R0 \
  metric_buffer_1:metric_buf1:R0 \
  sample_buffer_1:sample_buf1:R180 \
  tap_store:tap:R180 \
  metric_buffer_2:metric_buf2:MX \
  metric_buffer_3:metric_buf3:MX

# Clock and chain count, in scan_in order
export DEMOD_SCAN_CHAINS = core_clk 6 rx_fclk 1 hclk 1

# Placement
# At 0.50 the logic packed into 1.33 mm2 of the band, and detailed routing
# stalled at 22,311 violations after three rounds, mostly met1 shorts at the
# pins of two- and three-input cells. At 0.35 it covers 1.61 mm2; 0.42 gave
# a worse setup slack after global routing. Figures in runs/routing.rst.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement took 42 minutes, 30 of them repairing the 5,000-pin
# scan_en net, against 3.5 minutes without it. The resize step after
# placement repairs the same nets.
export GPL_TIMING_DRIVEN = 0

# Buffer the ports with a plain buffer, not the platform's delay cell
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# Move each tap slice's copies of the update error u (update_i_copy and
# update_q_copy, kept apart in synthesis) to the centre of that slice's other
# registers, then stitch the scan chains (flow/tap_copies.tcl sources
# flow/scan_stitch.tcl). Global placement left a tap's 16 copies 250 to
# 640 um on average from their slice's centre, spread over 270 to 520 um.
export POST_GLOBAL_PLACE_TCL = flow/tap_copies.tcl
export DEMOD_TAP_COPY_FLOPS = 16

# Drive every SRAM port-0 input from a buffer beside its pin, and buffer each
# long dout0 net at its pin, before repair. The nets from the logic band run
# up to 1 mm to these pins, and the SRAM inputs' small antenna gate area then
# called for thousands of diodes, whose load broke the slew limit.
export PRE_RESIZE_TCL = flow/sram_drivers.tcl
export DEMOD_SRAM_INPUT_DRIVER = sky130_fd_sc_hd__buf_4
export DEMOD_SRAM_OUTPUT_DRIVER = sky130_fd_sc_hd__buf_8
export DEMOD_SRAM_DRIVER_CLEARANCE = 5
export DEMOD_SRAM_OUTPUT_DISTANCE = 100
export PRE_DETAIL_PLACE_TCL = flow/padding.tcl

# Spare cells for metal-only ECOs (flow/spare_cells.tcl), after the repair
# that follows global placement, since the floorplan and placed-design checks
# of the global placement take every flop for a scan flop and every register
# for a clocked one. Each cluster is fixed on free sites and detailed
# placement legalizes the logic around it. At size 1, nor2, a21oi and o21ai
# allow 45 to 50 fF at the slow corner, about the estimated wire of the reach
# below alone, and at size 2 they allow 78 to 184 fF. The buffer, the
# likeliest repeater of a long net, is buf_4.
export POST_RESIZE_TCL = flow/spare_cells.tcl
export DEMOD_SPARE_CELLS = \
  sky130_fd_sc_hd__nand2_2 2 \
  sky130_fd_sc_hd__nor2_2 2 \
  sky130_fd_sc_hd__inv_2 2 \
  sky130_fd_sc_hd__mux2_2 1 \
  sky130_fd_sc_hd__a21oi_2 1 \
  sky130_fd_sc_hd__o21ai_2 1 \
  sky130_fd_sc_hd__buf_4 1 \
  sky130_fd_sc_hd__dfrtp_2 1
export DEMOD_SPARE_TIE = sky130_fd_sc_hd__conb_1
# Reach (um, width plus height) from any point of the rows to a spare of each
# kind. The clusters are laid out for the reach less the margin, which takes
# up the spread of a cluster's cells about its centre.
export DEMOD_SPARE_REACH = 200
export DEMOD_SPARE_MARGIN = 20
# Extra clusters among the cells of the modules most likely to need a
# functional ECO
export DEMOD_SPARE_LOCAL = u_ahb_regs 4 u_core_control 4
# Centres (x y in um) of release 2.0's 88 clusters, which release 2.1 keeps.
# Generated: scripts/spare_centres.tcl on release 2.0's placed database
# (3_4_place_resized.odb of run clean-4a154c5) printed them. With the list
# empty, flow/spare_cells.tcl lays the clusters out from the placement.
export DEMOD_SPARE_CENTRES = \
  1254.417 1503.795  1145.369 1487.769  969.549 1534.660  1060.228 1493.571 \
  1168.792 1485.351  1290.111 1500.977  959.312 1509.440  1055.291 1481.675 \
  1433.360 5.440  704.720 101.548  2118.760 101.548  1244.760 273.814 \
  1431.060 273.814  2174.420 273.814  2873.620 618.346  5.520 1033.600 \
  2873.620 962.878  2873.620 1307.410  1431.060 1651.942  2174.420 1651.942 \
  704.720 1824.208  2118.760 1824.208  756.456 1917.600  1131.924 1917.600 \
  1433.360 1917.600  1319.658 101.548  756.456 273.814  193.254 446.080 \
  568.722 446.080  944.190 446.080  1319.658 446.080  1695.126 446.080 \
  2070.594 446.080  2446.062 446.080  2821.530 446.080  5.520 618.346 \
  380.988 618.346  756.456 618.346  1131.924 618.346  1507.392 618.346 \
  1882.860 618.346  2258.328 618.346  2633.796 618.346  193.254 790.612 \
  568.722 790.612  944.190 790.612  1319.658 790.612  1695.126 790.612 \
  2070.594 790.612  2446.062 790.612  2821.530 790.612  380.988 962.878 \
  756.456 962.878  1131.924 962.878  1507.392 962.878  1882.860 962.878 \
  2258.328 962.878  2633.796 962.878  193.254 1135.144  568.722 1135.144 \
  944.190 1135.144  1319.658 1135.144  1695.126 1135.144  2070.594 1135.144 \
  2446.062 1135.144  2821.530 1135.144  5.520 1307.410  380.988 1307.410 \
  756.456 1307.410  1131.924 1307.410  1507.392 1307.410  1882.860 1307.410 \
  2258.328 1307.410  2633.796 1307.410  193.254 1479.676  568.722 1479.676 \
  944.190 1479.676  1319.658 1479.676  1695.126 1479.676  2070.594 1479.676 \
  2446.062 1479.676  2821.530 1479.676  756.456 1651.942  1131.924 1651.942 \
  944.190 1824.208  1319.658 1824.208  14.161 826.880  180.320 962.880

# Repair setup to a margin at every stage, the ECO included, since the last
# run ended at +0.007 ns at the slow corner with repair to zero
export SETUP_SLACK_MARGIN = 0.2

# Repair setup after detailed placement, as the tree step will, and report the loop stages
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/pre_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = flow/report_placed.tcl

# Clock tree
# The hook builds core_clk itself: a trunk cell at the south pin, a root,
# then levels given as pairs of cell and bisection rounds below it (2 is a
# fan-out of four, and the last level drives the registers). Each round
# splits a level's sinks at the median across the longer side of their box.
# Clock gates hang on the root net and take the place of the first level
# below it. The tree step builds the hclk and rx_fclk FIFO trees.
export PRE_CTS_TCL = flow/clock_trees.tcl
export DEMOD_CLOCK_TRUNK = sky130_fd_sc_hd__clkinv_16
# The leaves hold 16 or 17 registers on clkinv_16: a clkbuf_16 reaches
# sign-off's 150 ps clock-pin slew at the typical corner at about 0.13 pF and
# a clkinv_16 at about 0.2 pF, and leaves of 33 registers on clkbuf_16 read up
# to 237 ps in signoff-006567c. Release 2.1 leaves 1,091 registers ungated,
# so each sixteenth drives two leaves (64 in all): with eight, a leaf held
# four registers and the ungated registers spread over 2.73 to 3.76 ns, against
# 2.64 to 3.46 ns with two (runs hook-gp-2 and hook-gp-3).
export DEMOD_CLOCK_LEVELS = \
  sky130_fd_sc_hd__clkinv_16 1 \
  sky130_fd_sc_hd__clkinv_16 2 \
  sky130_fd_sc_hd__clkinv_16 2 \
  sky130_fd_sc_hd__clkinv_16 1 \
  sky130_fd_sc_hd__clkinv_16 0
# A leaf whose registers span more than this (um, width plus height of their
# box) is split in two: the four leaves over 140 ps of estimated clock-pin
# slew at the typical corner in run cts-clock-5 spanned 326 to 511 um
export DEMOD_CLOCK_LEAF_SPAN = 300
# A branch whose earliest sink comes more than this (ns) before the latest
# register, by the placement estimate at the slow corner, is slowed a step a
# round
export DEMOD_CLOCK_BALANCE = 0.3
# Slower cells for a quarter or a level above the leaves, in turn. The
# leaves keep clkinv_16: slowing them too sped up their neighbours on the
# same sixteenth and left the earliest register 0.19 ns earlier (run
# hook-place-9).
export DEMOD_CLOCK_EARLY_CELLS = sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1
# Levels below each clock gate, as rows of least sink count, least span (um,
# width plus height of the box of the sinks and the root), top cells beside
# the gate and the levels below each; a gate takes the first row that its
# group reaches. Two top cells halve the wire of the widest groups for
# about 0.05 ns more on the gate. The gated leaves stay clkbuf_16, which
# keeps each branch's inverters even. Groups of 24 to 149 sinks get eight
# leaves: on sixteen leaves of six registers, tap 8's products came 0.10 ns
# before the ungated registers even with clkinv_1 levels (run cts-gates-1).
export DEMOD_GATED_TREES = \
  640 0 2 {sky130_fd_sc_hd__clkinv_16 2 sky130_fd_sc_hd__clkinv_16 4 sky130_fd_sc_hd__clkbuf_16 0} \
  200 0 2 {sky130_fd_sc_hd__clkinv_16 2 sky130_fd_sc_hd__clkinv_16 3 sky130_fd_sc_hd__clkbuf_16 0} \
  150 0 1 {sky130_fd_sc_hd__clkinv_16 2 sky130_fd_sc_hd__clkinv_16 2 sky130_fd_sc_hd__clkbuf_16 0} \
  24 0 1 {sky130_fd_sc_hd__clkinv_16 1 sky130_fd_sc_hd__clkinv_16 2 sky130_fd_sc_hd__clkbuf_16 0} \
  0 0 1 {sky130_fd_sc_hd__clkbuf_16 0 sky130_fd_sc_hd__clkbuf_16 0 sky130_fd_sc_hd__clkbuf_16 0 sky130_fd_sc_hd__clkbuf_16 0}
export DEMOD_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_4
# Steps that slow an early gated group, as rows of gate cell and the delay
# cells in front of it (none for the gate alone; a chain joined by +, the
# first on the clock net), in rising delay at the slow corner; the balance
# takes a group one row further a round. The gate stays an sdlclkp_4, since
# an sdlclkp_2's delay follows its load: it added 0.33 ns to the encode
# gate's group, with two top cells, against 0.16 ns in the table below
# (run tree-r22a). Over an sdlclkp_4 alone that drives two clkinv_16, from a
# clkbuf_16, by OpenSTA on the slow Liberty (scripts/gate_steps.py): +0.17,
# +0.31, +0.47, +0.62, +0.77, +0.96, +1.11 and +1.26 ns.
export DEMOD_GATE_STEPS = \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkdlybuf4s18_2 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_2+sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkdlybuf4s18_2+sky130_fd_sc_hd__clkdlybuf4s25_2 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkbuf_2+sky130_fd_sc_hd__clkdlybuf4s50_1 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkdlybuf4s18_2+sky130_fd_sc_hd__clkdlybuf4s50_1 \
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__clkdlybuf4s25_2+sky130_fd_sc_hd__clkdlybuf4s50_1
# An SRAM's clk0 against the mean clock of its read data registers (ns)
export DEMOD_SRAM_CLOCK_TOLERANCE = 0.05
# The tree step's clusters for hclk and the rx_fclk FIFO branch
export DEMOD_CTS_CLUSTER = 10
export DEMOD_CTS_DIAMETER = 80
export SKIP_CTS_REPAIR_TIMING = 1
# Broadcast nets rebuilt as balanced buffer trees after the tree step
# (flow/broadcast_trees.tcl): pins, span (um, width plus height) and setup
# slack at the driver (ns) that select a net, the largest leaf, and cells
export DEMOD_BROADCAST_PINS = 40
export DEMOD_BROADCAST_MAX_PINS = 400
export DEMOD_BROADCAST_SPAN = 1000
export DEMOD_BROADCAST_SLACK = 0.5
export DEMOD_BROADCAST_LEAF = 24
export DEMOD_BROADCAST_CELL = sky130_fd_sc_hd__buf_16
export DEMOD_BROADCAST_LEAF_CELL = sky130_fd_sc_hd__buf_12
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Detailed routing
# The router runs until no marker is left. The ECO stage repairs antennas in
# rounds of its own, so the route stage skips the antenna loop.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# Timing repair on the routed database, and rounds of antenna repair, each
# followed by the router. One round of stock repair left 24 of 104 nets over
# the limit, most at SRAM address pins whose diodes were too few.
export DEMOD_ECO_REPAIR = 1
export DEMOD_ANTENNA_ROUNDS = 2
export DEMOD_ANTENNA_MARGIN = 30
export DEMOD_ECO_DIODE = sky130_fd_sc_hd__diode_2
# Extraction for the repair: the kit's maximum and minimum RC rules
export DEMOD_ECO_RCX_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export DEMOD_ECO_RCX_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# Edits: buffers for bare input ports, and for SRAM clock pins further than
# this from their driver (um)
export DEMOD_ECO_PORT_BUFFER = sky130_fd_sc_hd__buf_4
export DEMOD_ECO_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export DEMOD_ECO_CLOCK_DISTANCE = 500
# The test clock mux, which drives both rx_fclk branch roots
export DEMOD_ECO_CLOCK_MUX = sky130_fd_sc_hd__mux2_8
# Clock trim on the extraction (flow/eco_edits.tcl): each leaf of the
# register tree whose earliest register lies more than LEAF_BALANCE (ns)
# before the latest takes the next chain of LEAF_STEPS in front of it; each
# core_clk gate moves along DEMOD_GATE_STEPS until its group lies between the
# earliest ungated register (or DEMOD_CLOCK_BALANCE before the latest, if
# later) and TOLERANCE (ns) after the latest; then the gated trees' leaves
# take chains of GATED_LEAF_STEPS, and the register tree's leaves are trimmed
# once more; ROUNDS rounds at most a phase. A register tree leaf's chain
# starts with a clkinv_16, whose input is the leaf's own, so that the leaf's
# driver keeps its load: in run tree-r22b, chains that started with a
# clkbuf_4 cut a clkinv_2 sixteenth's load from 0.077 to 0.004 pF, and its
# registers came out at 2.510 ns where the trim had put every register at
# 2.820 ns or later (0.760 ns of skew); with these chains, run tree-r22c
# read 0.350 ns of skew after the ECO's edits were routed.
export DEMOD_ECO_CLOCK_TRIM = 1
export DEMOD_ECO_LEAF_STEPS = sky130_fd_sc_hd__clkinv_16+sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16+sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16+sky130_fd_sc_hd__clkinv_2
export DEMOD_ECO_GATED_LEAF_STEPS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
export DEMOD_ECO_LEAF_BALANCE = 0.25
export DEMOD_ECO_CLOCK_TOLERANCE = 0.02
export DEMOD_ECO_CLOCK_ROUNDS = 12
# Useful skew ahead of the timing repair (flow/eco_edits.tcl): flops whose
# setup slack is under BELOW (ns, a margin for sign-off's extraction), with at least OUT_MIN of setup slack out
# and HOLD_MIN of hold slack in, get a clock buffer of DELAY (ns, estimated
# at the slow corner) on their leaf, where the leaf's latency plus DELAY
# stays under LATEST: the tree's earliest sink at 2.57 ns plus the 0.6 ns
# skew target, less a margin, and under its latest sink (3.07 ns).
# Off: in flow-006567c the buffers added about 0.73 ns, not 0.3 ns, and took
# core_clk skew to 0.886 ns against 0.6 ns and a port register 0.55 ns off
# the mean; the broadcast trees of the tree stage now shorten the paths that
# the skew served
export DEMOD_ECO_SKEW = 0
# clkbuf_8: about 0.25 ns at the slow corner, and under sign-off's 150 ps
# clock-pin slew at the typical corner up to 74 fF (clkbuf_1 passes 150 ps
# at 12 fF, fewer than seven flops)
export DEMOD_ECO_SKEW_BUFFER = sky130_fd_sc_hd__clkbuf_8
export DEMOD_ECO_SKEW_BELOW = 0.1
# A second pass after the repair, for flops that still miss and have not
# been moved yet (the repair of flow-132b7fb ended at -0.026 ns at an FFE sum)
export DEMOD_ECO_SKEW_AFTER = 0.0
export DEMOD_ECO_SKEW_OUT_MIN = 1.0
export DEMOD_ECO_SKEW_HOLD_MIN = 0.3
export DEMOD_ECO_SKEW_DELAY = 0.3
export DEMOD_ECO_SKEW_LATEST = 3.05
# A router stop on a pin without access point (DRT-1231): the nets of the
# cells within this window (um) are routed again, up to this many tries
export DEMOD_ECO_ACCESS_WINDOW = 5
export DEMOD_ECO_ACCESS_TRIES = 4
# Margins (%) of repair_design against the slew and capacitance limits
export DEMOD_ECO_SLEW_MARGIN = 10
export DEMOD_ECO_CAP_MARGIN = 10
# Slew (ns) at the slow corner on extracted wires above which the slew step
# sizes up a net's driver after the route: sign-off's 1.0 ns less a margin
export DEMOD_ECO_SLEW_TARGET = 0.9
export DEMOD_ECO_SLEW_BUFFER = sky130_fd_sc_hd__buf_8

# GDS
# The SRAMs' own layouts, streamed in for the macros' LEF abstracts
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_2K).gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_1K).gds

# Fix
# The fix stage (flow/fix.tcl) on the ECO's final database: setup repair
# moves on extracted wires (sizing and pin swaps; see flow/eco_fix.tcl), and
# the buffer that a driver gets beside it when the strongest cell of its
# function leaves its net over DEMOD_ECO_SLEW_TARGET
export DEMOD_FIX_MOVES = sizeup,swap
export DEMOD_FIX_SLEW_BUFFER = sky130_fd_sc_hd__buf_16
# Register clock-pin slew (ns) at the slow corner above which a clock leaf is
# split: about 135 ps at the typical corner, under sign-off's 150 ps
export DEMOD_FIX_CLOCK_SLEW = 0.22
# Largest distance (um) from the first sink of a group of a split leaf, the
# farthest (um) that a copy goes from the parent driver, and the repeater of
# a long clock net between tree cells
export DEMOD_FIX_CLOCK_RADIUS = 200
export DEMOD_FIX_CLOCK_REACH = 400
export DEMOD_FIX_CLOCK_REPEATER = sky130_fd_sc_hd__clkbuf_16
# Hold
# Hold slack (ns) at the fast corner under which a scan input gets a delay
# cell after the fix stage (flow/fix_hold.tcl)
export DEMOD_FIX_HOLD_MARGIN = 0.03
export DEMOD_FIX_HOLD_CELL = sky130_fd_sc_hd__dlygate4sd1_1
