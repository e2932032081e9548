#!/usr/bin/env bash
# Lane report against a displaced input buffer
#
# Moves the input buffer of rx_data[3] to the east edge of the core in a
# scratch copy of the database and expects scripts/lane_report.tcl to fail on
# lane 3 at the slow corner. Needs a placed database: run 'make place' first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
views=${VIEWS_DIR:-build/flow/views}
database=${TIMING_ODB:-$results/3_3_place_gp.odb}
threads=${OPENROAD_THREADS:-8}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "lane_report_bad: FAIL, missing database $database"
  exit 1
fi

echo "lane_report_bad: moving the rx_data[3] input buffer of $database to the east edge"
cat > "$work/move.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set buffers {}
foreach iterm [[[$block findBTerm {rx_data[3]}] getNet] getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
    lappend buffers [$iterm getInst]
  }
}
if {[llength $buffers] != 1} {
  puts "move: rx_data\[3\] drives [llength $buffers] buffers, not one"
  exit 1
}
set buffer [lindex $buffers 0]
lassign [$buffer getLocation] x y
set east [expr {[[$block getCoreArea] xMax] - 20 * [$block getDbUnitsPerMicron]}]
$buffer setLocation $east $y
$buffer setPlacementStatus PLACED
puts "move: [$buffer getName] from x [expr {$x / 1000.0}] to [expr {$east / 1000.0}] um"
write_db $::env(SCRATCH_ODB)
TCL
SOURCE_ODB=$database SCRATCH_ODB=$work/moved.odb \
  timeout 600 openroad -no_init -no_splash -threads "$threads" -exit "$work/move.tcl" > "$work/move.log" 2>&1 || true
grep '^move:' "$work/move.log" || true
if [ ! -f "$work/moved.odb" ]; then
  echo "lane_report_bad: FAIL, the scratch database was not written"
  exit 1
fi

echo "lane_report_bad: running scripts/lane_report.tcl on the scratch copy"
set +e
TIMING_ODB=$work/moved.odb TIMING_CORNER=slow \
  TIMING_SDC="constraints/demod.sdc constraints/demod_scan.sdc" \
  TIMING_SLOW_LIBS="$cells/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  timeout 1800 openroad -no_init -no_splash -threads "$threads" -exit scripts/lane_report.tcl > "$work/log" 2>&1
status=$?
set -e
grep '^lane_report:' "$work/log" | tail -40

if [ $status -eq 0 ]; then
  echo "lane_report_bad: FAIL, the report passed a displaced lane"
  exit 1
fi
if ! grep -Eq '^lane_report: +3 (rise|fall) .* FAIL$' "$work/log" || ! tail -1 "$work/log" | grep -q '^lane_report: FAIL, '; then
  echo "lane_report_bad: FAIL, the report failed for another reason (status $status)"
  exit 1
fi
echo "lane_report_bad: PASS, the report rejected lane 3"
