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
# Synthesis hashes the RTL files' names, in order, and their contents, so
# that a change of the bench entry of design.json does not synthesize again
RTL_FILES = $(or $(VERILOG_FILES),$(RTL_LIST))
SDC_FILES = flow/demod_flow.sdc constraints/demod.sdc constraints/demod_scan.sdc constraints/demod_shift.sdc
SRAM_SOURCES = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_TT_1p8V_25C.lib) \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SRAM_LIBS = $(FLOW_WORK)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(FLOW_WORK)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
FLOORPLAN_HOOKS = flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_keepout.tcl
PLACE_HOOKS = flow/tap_copies.tcl flow/scan_stitch.tcl flow/check_placed.tcl
PLACED_HOOKS = flow/sram_drivers.tcl flow/spare_cells.tcl flow/padding.tcl flow/pre_repair.tcl flow/report_placed.tcl
CTS_HOOKS = flow/clock_trees.tcl flow/post_cts.tcl flow/broadcast_trees.tcl flow/padding.tcl
ROUTE_HOOKS = flow/global_route.tcl flow/padding.tcl

.PHONY: all views synth floorplan place placed early check-floorplan power-sources cts grt route eco fix hold gds \
  scan-flush four-state reset-timing lane-report clock-targets spare-report lane-table handoff picture-placed picture-routed signoff ci clean-flow \
  lockstep power-breakdown power-estimate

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
# The keep-out holds cells off legal sites, so its count reads a legalised
# copy of the global placement
check-floorplan: place
	@mkdir -p $(FLOW_WORK)/check
	LEGAL_INPUT=$(RESULTS)/3_3_place_gp.odb LEGAL_OUTPUT=$(FLOW_WORK)/check/3_3_place_gp_legal.odb \
	  $(OPENROAD) scripts/legal_copy.tcl
	$(CHECK_ENV) CHECK_KEEPOUT_ODB=$(FLOW_WORK)/check/3_3_place_gp_legal.odb \
	  $(OPENROAD) -log $(LOGS)/3_9_check_floorplan.log scripts/check_floorplan.tcl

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
	@$(STAGE) fix $(STAMPS)/fix.sha256 $(STAMPS)/eco.sha256 'flow/config.mk@ECO,Fix' flow/fix.tcl flow/eco_fix.tcl flow/fix_antenna_gates.tcl flow/eco_cells.tcl flow/eco_common.tcl flow/eco_antenna.tcl flow/eco_extract.tcl flow/global_route.tcl flow/padding.tcl $(SDC_FILES) -- \
	  env DEMOD_ECO_STAMP=$(STAMPS)/eco.sha256 $(ORFS) run RUN_SCRIPT=flow/fix.tcl RUN_LOG_NAME_STEM=5_5_fix

# Delay cells at scan inputs that the fix stage leaves short of hold, then
# fill, which writes 5_route.odb again (flow/fix_hold.tcl)
hold: fix
	@$(STAGE) hold $(STAMPS)/hold.sha256 $(STAMPS)/fix.sha256 'flow/config.mk@Hold' flow/fix_hold.tcl flow/eco_common.tcl flow/eco_antenna.tcl flow/eco_extract.tcl flow/global_route.tcl flow/padding.tcl $(SDC_FILES) -- \
	  env DEMOD_FIX_STAMP=$(STAMPS)/fix.sha256 $(ORFS) run RUN_SCRIPT=flow/fix_hold.tcl RUN_LOG_NAME_STEM=5_6_hold

# Fill, final reports and GDS
gds: hold
	@$(STAGE) gds $(STAMPS)/gds.sha256 $(STAMPS)/hold.sha256 flow/config.mk@GDS -- \
	  $(ORFS) do-finish do-gds

# Scan flush and four-state reset check on a netlist written from a database
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_NAME = $(basename $(notdir $(CHECK_ODB)))

scan-flush:
	scripts/scan_flush.sh $(CHECK_ODB)

# Recovery and removal checks against hclk at the flops that hresetn resets
reset-timing:
	TIMING_ODB=$(CHECK_ODB) TIMING_CORNER=slow TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc" \
	  TIMING_SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/reset_timing.tcl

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

# Release 2.1's core_clk margin: skew and insertion (ns) at every corner
CLOCK_LIMITS = CORE_SKEW_LIMIT=0.55 CORE_INSERTION_LIMIT=3.45

lane-report clock-targets:
	@status=0; for corner in slow fast; do \
	  $(TIMING_ENV) $(CLOCK_LIMITS) TIMING_CORNER=$$corner openroad -no_init -no_splash -threads 4 -exit scripts/$(subst -,_,$@).tcl || status=1; \
	done; exit $$status

# Spare cells by kind, and how far each point of the rows lies from a free
# spare of each kind
spare-report:
	SPARE_ODB=$(REPORT_ODB) openroad -no_init -no_splash -exit scripts/spare_report.tcl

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
	$(MAKE) --no-print-directory scan-flush four-state reset-timing CHECK_ODB=$(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -k lane-report clock-targets \
	  REPORT_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef REPORT_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory spare-report
	$(MAKE) --no-print-directory handoff \
	  HANDOFF_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef HANDOFF_SPEF_typical=$(SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef \
	  HANDOFF_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory lane-table LANE_SPEF_RUN=signoff-$(shell git rev-parse --short HEAD) \
	  REPORT_SPEF_slow=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef REPORT_SPEF_fast=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
	$(MAKE) --no-print-directory power-breakdown

# Every bench run with the RTL beside release 2.0's, outputs compared on every edge
lockstep:
	tests/lockstep/run.sh

# Workload power estimate of a stage database, for trials before routing
ESTIMATE_ODB ?= $(RESULTS)/4_cts.odb
ESTIMATE_OUT ?= build/power-estimate
ESTIMATE_SPEF ?=
power-estimate:
	scripts/power_estimate.sh $(ESTIMATE_ODB) $(ESTIMATE_OUT) $(ESTIMATE_SPEF)

# Power by class, cell role and unit from a whole sign-off run
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT)

# Continuous integration
# The RTL checks run beside the flow through global placement, the checks on
# its database beside each other, and each step prints its time
CI_ODB = $(RESULTS)/3_3_place_gp.odb
TIMED = scripts/timed.sh

ci:
	@echo "[ci] RTL checks beside the flow through global placement"
	@$(MAKE) --no-print-directory -j3 --output-sync=line ci-checks ci-flow
	@echo "[ci] passed"

.PHONY: ci-checks ci-flow
ci-checks:
	@$(TIMED) "lock, design, bench, coverage and mutants" \
	  signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-flow:
	@$(TIMED) "flow through global placement" $(MAKE) --no-print-directory place
	@$(MAKE) --no-print-directory -j4 --output-sync=line ci-early ci-floorplan ci-scan ci-reset

.PHONY: ci-early ci-floorplan ci-scan ci-reset
ci-early:
	@$(TIMED) "early sign-off on the placed database" \
	  signoff run signoff/demod.toml --early $(CI_ODB) --out build/signoff-ci-early

ci-floorplan:
	@$(TIMED) "floorplan and scan targets" $(MAKE) --no-print-directory check-floorplan

ci-scan:
	@$(TIMED) "scan flush and four-state reset check" \
	  $(MAKE) --no-print-directory scan-flush four-state CHECK_ODB=$(CI_ODB)

ci-reset:
	@$(TIMED) "hresetn recovery and removal checks" $(MAKE) --no-print-directory reset-timing CHECK_ODB=$(CI_ODB)

clean-flow:
	rm -rf $(FLOW_WORK)
