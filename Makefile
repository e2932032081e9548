# Demodulator build

FLOW_WORK ?= build/flow
RESULTS = $(FLOW_WORK)/results/sky130hd/demod/base
LOGS = $(FLOW_WORK)/logs/sky130hd/demod/base
STAMPS = $(FLOW_WORK)/stamps
# One stage at a time: the flow's stage targets name no order between them,
# and under a parent's -j they would run side by side
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK)
STAGE = scripts/run_stage.sh
OPENROAD = openroad -no_init -no_splash -threads 8 -exit
CHECK_ENV = RESULTS_DIR=$(RESULTS) CHECK_SDC=flow/demod_flow.sdc \
  CHECK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)"

RTL_LIST = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES = $(or $(VERILOG_FILES),design.json $(RTL_LIST))
SDC_FILES = flow/demod_flow.sdc constraints/demod.sdc constraints/demod_scan.sdc constraints/demod_shift.sdc
SRAM_SOURCES = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_TT_1p8V_25C.lib) \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SRAM_LIBS = $(FLOW_WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLOORPLAN_HOOKS = flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_keepout.tcl
PLACE_HOOKS = flow/scan_stitch.tcl flow/check_placed.tcl
PLACED_HOOKS = flow/sram_drivers.tcl flow/padding.tcl flow/pre_repair.tcl flow/report_placed.tcl
CTS_HOOKS = flow/clock_trees.tcl flow/post_cts.tcl flow/broadcast_trees.tcl flow/padding.tcl
ROUTE_HOOKS = flow/global_route.tcl flow/padding.tcl

.PHONY: all views synth floorplan place placed early check-floorplan power-sources cts grt route eco fix gds \
  scan-flush four-state lane-report clock-targets lane-table handoff picture-placed picture-routed picture-eco signoff ci clean-flow

all: place

# Views
views:
	@$(STAGE) views $(STAMPS)/views.sha256 flow/make_views.sh $(SRAM_SOURCES) -- \
	  flow/make_views.sh $(FLOW_WORK)/views

# Synthesis
synth: views
	@$(STAGE) synth $(STAMPS)/synth.sha256 $(SRAM_LIBS) flow/config.mk@Design,Views,Synthesis $(RTL_FILES) -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, scan swap, taps and grid
floorplan: synth
	@$(STAGE) floorplan $(STAMPS)/floorplan.sha256 $(STAMPS)/synth.sha256 $(STAMPS)/views.sha256 flow/config.mk@Floorplan $(FLOORPLAN_HOOKS) $(SDC_FILES) -- \
	  $(ORFS) do-floorplan

# Global placement and scan stitching, then the placed-design checks
place: floorplan
	@$(STAGE) place $(STAMPS)/place.sha256 $(STAMPS)/floorplan.sha256 flow/config.mk@Placement $(PLACE_HOOKS) -- \
	  $(MAKE) --no-print-directory place-stages
	@echo "[place] global placement at $(RESULTS)/3_3_place_gp.odb"

.PHONY: place-stages
place-stages:
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(CHECK_ENV) $(OPENROAD) -log $(LOGS)/3_9_check_placed.log flow/check_placed.tcl

# Constraints and taps on the placed database
early: placed
	signoff run signoff/demod.toml --early $(RESULTS)/3_place.odb --out build/signoff-early

# Floorplan and scan targets
check-floorplan: place
	$(CHECK_ENV) $(OPENROAD) -log $(LOGS)/3_9_check_floorplan.log scripts/check_floorplan.tcl

# Feed points of the grid for signoff/demod.toml
power-sources: floorplan
	RESULTS_DIR=$(RESULTS) $(OPENROAD) scripts/power_sources.tcl

# Electrical and timing repair, detailed placement, and the placed reports
placed: place
	@$(STAGE) placed $(STAMPS)/placed.sha256 $(STAMPS)/place.sha256 flow/config.mk@Placement $(PLACED_HOOKS) $(SDC_FILES) -- \
	  $(MAKE) --no-print-directory placed-stages

.PHONY: placed-stages
placed-stages:
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# Clock trees and the repair after them
cts: placed
	@$(STAGE) cts $(STAMPS)/cts.sha256 $(STAMPS)/placed.sha256 'flow/config.mk@Clock tree' $(CTS_HOOKS) $(SDC_FILES) -- \
	  $(ORFS) do-cts

# Global routing with its repair, then detailed routing
grt: cts
	@$(STAGE) grt $(STAMPS)/grt.sha256 $(STAMPS)/cts.sha256 flow/config.mk@Routing $(ROUTE_HOOKS) -- \
	  $(ORFS) do-5_1_grt

route: grt
	@$(STAGE) route $(STAMPS)/route.sha256 $(STAMPS)/grt.sha256 'flow/config.mk@Detailed routing' -- \
	  $(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# Timing ECO on the routed database, which writes 5_route.odb
eco: route
	@$(STAGE) eco $(STAMPS)/eco.sha256 $(STAMPS)/route.sha256 'flow/config.mk@Detailed routing,ECO' flow/eco.tcl flow/eco_common.tcl flow/eco_antenna.tcl flow/eco_extract.tcl flow/eco_edits.tcl flow/global_route.tcl flow/padding.tcl $(SDC_FILES) -- \
	  $(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The last violations by ECO on the ECO's final database, which writes
# 5_route.odb again (flow/fix.tcl)
fix: eco
	@$(STAGE) fix $(STAMPS)/fix.sha256 $(STAMPS)/eco.sha256 'flow/config.mk@ECO,Fix' flow/fix.tcl flow/eco_fix.tcl flow/eco_cells.tcl flow/eco_common.tcl flow/eco_antenna.tcl flow/eco_extract.tcl flow/global_route.tcl flow/padding.tcl $(SDC_FILES) -- \
	  env DEMOD_ECO_STAMP=$(STAMPS)/eco.sha256 $(ORFS) run RUN_SCRIPT=flow/fix.tcl RUN_LOG_NAME_STEM=5_5_fix

# Fill, final reports and GDS
gds: fix
	@$(STAGE) gds $(STAMPS)/gds.sha256 $(STAMPS)/fix.sha256 flow/config.mk@GDS -- \
	  $(ORFS) do-finish do-gds

# Scan flush and four-state reset check on a netlist written from a database
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_NAME = $(basename $(notdir $(CHECK_ODB)))

scan-flush:
	scripts/scan_flush.sh $(CHECK_ODB)

four-state: scan-flush
	FOUR_STATE_WORK=build/fourstate/$(CHECK_NAME) scripts/four_state.sh build/scan/$(CHECK_NAME)/$(CHECK_NAME).v

# Lane report and clock targets, one corner a session
REPORT_ODB ?= $(RESULTS)/6_final.odb
REPORT_SPEF_slow ?=
REPORT_SPEF_fast ?=
SRAM_FAST_LIBS = $(SRAM_LIBS:.lib=_fast.lib)
TIMING_ENV = TIMING_ODB=$(REPORT_ODB) TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc" \
  TIMING_SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
  TIMING_FAST_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_FAST_LIBS)" \
  TIMING_SLOW_SPEF=$(REPORT_SPEF_slow) TIMING_FAST_SPEF=$(REPORT_SPEF_fast)

# Slew and setup slack at the SRAM inputs, and the diode count, at the slow corner
sram-pins:
	$(TIMING_ENV) TIMING_CORNER=slow openroad -no_init -no_splash -threads 4 -exit scripts/sram_pins.tcl

lane-report clock-targets:
	@status=0; for corner in slow fast; do \
	  $(TIMING_ENV) TIMING_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/$(subst -,_,$@).tcl || status=1; \
	done; exit $$status

# Release lane table from the lane report at both corners
LANE_RUN ?= flow-$(shell git rev-parse --short HEAD)
LANE_SPEF_RUN ?=
LANE_WORK = build/lane-table

lane-table:
	@mkdir -p $(LANE_WORK)
	@echo "[lane-table] lane report at both corners on $(REPORT_ODB)"
	@pids=""; for corner in slow fast; do \
	  $(TIMING_ENV) TIMING_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/lane_report.tcl \
	    > $(LANE_WORK)/$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; for pid in $$pids; do wait $$pid || true; done
	python3 scripts/handoff_lanes.py --run $(LANE_RUN) --spef-run "$(LANE_SPEF_RUN)" --database $(REPORT_ODB) \
	  --output runs/lane_report.rst $(LANE_WORK)/slow.log $(LANE_WORK)/fast.log

# Views for chip integration from the final database, with sign-off's SPEF
# when given and an extraction with the kit's rules otherwise
HANDOFF_DIR ?= build/handoff
HANDOFF_SPEF_slow ?=
HANDOFF_SPEF_typical ?=
HANDOFF_SPEF_fast ?=
HANDOFF_THREADS ?= 4

HANDOFF_RESULTS ?= $(RESULTS)

handoff:
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_GDS=$(HANDOFF_RESULTS)/6_final.gds HANDOFF_VIEWS=$(FLOW_WORK)/views \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF_slow=$(HANDOFF_SPEF_slow) HANDOFF_SPEF_typical=$(HANDOFF_SPEF_typical) \
	  HANDOFF_SPEF_fast=$(HANDOFF_SPEF_fast) HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff.sh

# Layout pictures for runs/
picture-placed: placed
	PICTURE_ODB=$(RESULTS)/3_place.odb PICTURE_KIND=placed PICTURE_PIXELS=800 PICTURE_PNG=runs/pictures/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash scripts/layout_picture.tcl

picture-routed: gds
	PICTURE_ODB=$(RESULTS)/6_final.odb PICTURE_KIND=routed PICTURE_PIXELS=800 PICTURE_PNG=runs/pictures/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash scripts/layout_picture.tcl

# The region of the release 1.1 ECO, its new cells highlighted
ECO_HIGHLIGHT = eco_replay_lost_* u_ahb_regs.sticky?4?* u_ahb_regs.irq_enable?4?* u_ahb_regs.snapshot?56?* \
  u_ahb_regs.replay_seen* u_ahb_regs.replay_hold* u_core_control.replay_lo* u_core_control.status_data?5[67]?*

picture-eco: eco-replay-lost
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_KIND=placed PICTURE_PIXELS=800 PICTURE_PNG=runs/pictures/eco_replay_lost.png \
	  PICTURE_HIGHLIGHT="$(ECO_HIGHLIGHT)" PICTURE_MARGIN=40 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash scripts/layout_picture.tcl

# Whole sign-off and the project's own reports on the final database
# The lane and clock reports read sign-off's parasitics of the slow corner
# (maximum RC) and the fast one (minimum RC)
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# later runs compare with; SIGNOFF_FLAGS=--release, in a run of its own once
# that record is committed, applies the release bars (sign-off refuses both
# flags in one run)
SIGNOFF_OUT ?= build/signoff
SIGNOFF_FLAGS ?=
signoff: gds
	signoff run signoff/demod.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory scan-flush four-state CHECK_ODB=$(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -k lane-report clock-targets \
	  REPORT_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef REPORT_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory handoff \
	  HANDOFF_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef HANDOFF_SPEF_typical=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  HANDOFF_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory lane-table LANE_SPEF_RUN=signoff-$(shell git rev-parse --short HEAD) \
	  REPORT_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef REPORT_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef

# Release 1.1: the replay-lost flag, as an ECO on release 1.0's final database
# The patches in eco/replay_lost/ apply to a copy of the frozen RTL and
# testbench, whose synthesis is the netlist that the ECO copies logic from
ECO_WORK = build/eco_replay_lost
ECO_FLOW = $(ECO_WORK)/flow
ECO_RESULTS = $(ECO_FLOW)/results/sky130hd/demod/base
ECO_LOGS = $(ECO_FLOW)/logs/sky130hd/demod/base
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_PATCHES = $(sort $(wildcard eco/replay_lost/*.patch))
ECO_RTL = $(addprefix $(ECO_WORK)/src/,$(RTL_LIST))
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/replay_lost.mk WORK_HOME=$(ECO_FLOW)
ECO_SCOPE = --scope u_ahb_regs --scope u_core_control

.PHONY: eco-src eco-synth eco-replay-lost eco-replay-lost-stages eco-signoff release-1.1

eco-src:
	@scripts/eco_source.sh $(ECO_WORK) $(ECO_PATCHES)

eco-synth: eco-src views
	@$(STAGE) eco-synth $(ECO_STAMPS)/synth.sha256 $(SRAM_LIBS) flow/config.mk@Design,Views,Synthesis $(ECO_RTL) -- \
	  sh -c 'flow/make_views.sh $(ECO_FLOW)/views && $(ECO_ORFS) VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys'

# The ECO on the released final database, then fill, reports and GDS as in
# the release. ECO_SCOPE names the instances of the modules that the patch
# changes (scripts/eco_netlist.py).
eco-replay-lost: eco-synth gds
	@$(STAGE) eco-replay-lost $(ECO_STAMPS)/eco.sha256 $(ECO_STAMPS)/synth.sha256 $(STAMPS)/gds.sha256 \
	  scripts/eco_netlist.py flow/replay_lost.mk flow/eco_logic.tcl flow/eco_logic_antenna.tcl flow/eco_common.tcl flow/eco_antenna.tcl \
	  flow/eco_extract.tcl flow/global_route.tcl flow/padding.tcl 'flow/config.mk@Detailed routing,ECO,GDS' $(SDC_FILES) -- \
	  $(MAKE) --no-print-directory eco-replay-lost-stages

eco-replay-lost-stages:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_9_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	python3 scripts/eco_netlist.py --patched $(ECO_RESULTS)/1_2_yosys.v --released $(RESULTS)/1_2_yosys.v \
	  --prefix eco_replay_lost $(ECO_SCOPE) --output $(ECO_RESULTS)/eco_records.tcl
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_logic.tcl RUN_LOG_NAME_STEM=5_4_eco_logic
	$(ECO_ORFS) do-finish do-gds

# Sign-off of release 1.1 and the project's scripts on its database: scan
# flush, four-state check, lane and clock reports with its sign-off
# parasitics, and its hand-off views in build/handoff-1.1
ECO_SIGNOFF_OUT ?= build/signoff-replay-lost
ECO_SIGNOFF_FLAGS ?=
ECO_PARASITICS = $(ECO_SIGNOFF_OUT)/parasitics

# The scan and four-state benches name their work folders after the
# database, so the ECO's final database goes there as replay_lost.odb.
eco-signoff: eco-replay-lost
	signoff run signoff/demod_replay_lost.toml $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)
	ln -sf flow/results/sky130hd/demod/base/6_final.odb $(ECO_WORK)/replay_lost.odb
	$(MAKE) --no-print-directory scan-flush four-state CHECK_ODB=$(ECO_WORK)/replay_lost.odb
	$(MAKE) --no-print-directory -k lane-report clock-targets REPORT_ODB=$(ECO_RESULTS)/6_final.odb \
	  REPORT_SPEF_slow=$(ECO_PARASITICS)/ss_100C_1v60.spef REPORT_SPEF_fast=$(ECO_PARASITICS)/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff-1.1 \
	  HANDOFF_SPEF_slow=$(ECO_PARASITICS)/ss_100C_1v60.spef HANDOFF_SPEF_typical=$(ECO_PARASITICS)/tt_025C_1v80.spef \
	  HANDOFF_SPEF_fast=$(ECO_PARASITICS)/ff_n40C_1v95.spef

# Both releases from a clean checkout: release 1.0 and its sign-off, then the
# ECO of release 1.1 and its sign-off
release-1.1: signoff
	$(MAKE) --no-print-directory eco-signoff

# Continuous integration
# The RTL checks run beside the flow through global placement, the checks on
# its database beside each other, and each step prints its time
CI_ODB = $(RESULTS)/3_3_place_gp.odb
TIMED = scripts/timed.sh

ci:
	@echo "[ci] RTL checks beside the flow through global placement"
	@$(MAKE) --no-print-directory -j3 --output-sync=line ci-checks ci-flow ci-eco
	@echo "[ci] passed"

.PHONY: ci-checks ci-flow ci-eco
ci-eco:
	@$(TIMED) "release 1.1: lock, design and bench on the patched RTL" \
	  sh -c '$(MAKE) --no-print-directory eco-src && signoff run signoff/demod_replay_lost.toml --only lock,design,bench --out build/signoff-ci-eco'
ci-checks:
	@$(TIMED) "lock, design, bench, coverage and mutants" \
	  signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-flow:
	@$(TIMED) "flow through global placement" $(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory -j3 --output-sync=line ci-early ci-floorplan ci-scan

.PHONY: ci-early ci-floorplan ci-scan
ci-early:
	@$(TIMED) "early sign-off on the placed database" \
	  signoff run signoff/demod.toml --early $(CI_ODB) --out build/signoff-ci-early

ci-floorplan:
	@$(TIMED) "floorplan and scan targets" $(MAKE) --no-print-directory check-floorplan

ci-scan:
	@$(TIMED) "scan flush and four-state reset check" \
	  $(MAKE) --no-print-directory scan-flush four-state CHECK_ODB=$(CI_ODB)

clean-flow:
	rm -rf $(FLOW_WORK)
