#!/usr/bin/env bash
# Clock targets against a tightened skew limit
#
# Runs scripts/clock_targets.tcl at the slow corner with the core_clk skew
# limit cut to 0.01 ns and expects it to fail on that figure. Needs the
# database after clock tree synthesis: run the flow through CTS first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
views=${VIEWS_DIR:-build/flow/views}
database=${TIMING_ODB:-$results/4_1_cts.odb}
threads=${OPENROAD_THREADS:-8}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "clock_targets_bad: FAIL, missing database $database"
  exit 1
fi

echo "clock_targets_bad: running scripts/clock_targets.tcl on $database with CORE_SKEW_LIMIT=0.01"
set +e
CORE_SKEW_LIMIT=0.01 TIMING_ODB=$database TIMING_CORNER=slow \
  TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc" \
  TIMING_SLOW_LIBS="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_targets.tcl > "$work/log" 2>&1
status=$?
set -e
grep '^clock_targets:' "$work/log" | tail -25

if [ $status -eq 0 ]; then
  echo "clock_targets_bad: FAIL, the check passed a skew over its limit"
  exit 1
fi
if ! grep -Eq '^clock_targets: core_clk skew .* 0\.010 ns +FAIL$' "$work/log" || ! tail -1 "$work/log" | grep -q '^clock_targets: FAIL, '; then
  echo "clock_targets_bad: FAIL, the check failed for another reason (status $status)"
  exit 1
fi
echo "clock_targets_bad: PASS, the check rejected the core_clk skew"
