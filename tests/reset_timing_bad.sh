#!/usr/bin/env bash
# Reset timing check against an untimed hresetn
#
# Runs scripts/reset_timing.tcl with the block's constraints and then the
# hresetn bound of an asynchronous reset (tests/cases/hresetn_untimed.sdc),
# which takes the removal checks away, and expects it to fail on them. Needs
# the floorplan database: run the flow through the floorplan first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
views=${VIEWS_DIR:-build/flow/views}
database=${TIMING_ODB:-$results/2_floorplan.odb}
threads=${OPENROAD_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "reset_timing_bad: FAIL, missing database $database"
  exit 1
fi

echo "reset_timing_bad: running scripts/reset_timing.tcl on $database with tests/cases/hresetn_untimed.sdc"
set +e
TIMING_ODB=$database TIMING_CORNER=slow \
  TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc tests/cases/hresetn_untimed.sdc" \
  TIMING_SLOW_LIBS="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/reset_timing.tcl > "$work/log" 2>&1
status=$?
set -e
grep '^reset_timing:' "$work/log" | tail -20

if [ $status -eq 0 ]; then
  echo "reset_timing_bad: FAIL, the check passed an hresetn without removal checks"
  exit 1
fi
if ! tail -1 "$work/log" | grep -Eq '^reset_timing: FAIL, [0-9]+ of [0-9]+ timed reset pins lack a recovery or removal check against hclk$'; then
  echo "reset_timing_bad: FAIL, the check failed for another reason (status $status)"
  exit 1
fi
echo "reset_timing_bad: PASS, the check rejected the untimed hresetn"
