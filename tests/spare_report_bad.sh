#!/usr/bin/env bash
# Spare report against a missing cluster
#
# Removes the spare cluster nearest the core centre from a database and
# expects scripts/spare_report.tcl to fail on the distance of every kind.
# Needs a database with spares: run 'make placed' first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
database=${SPARE_ODB:-$results/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ ! -f "$database" ]; then
  echo "spare_report_bad: FAIL, missing database $database"
  exit 1
fi

echo "spare_report_bad: removing the cluster nearest the core centre from $database"
cat > "$work/remove.tcl" <<'TCL'
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set cx [expr {([$core xMin] + [$core xMax]) / 2}]
set cy [expr {([$core yMin] + [$core yMax]) / 2}]
set best ""
set best_distance Inf
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_tie$} [$inst getName] -> cluster]} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best $cluster
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  puts "remove: no spare clusters"
  exit 1
}
set net [$block findNet "spare_${best}_low"]
$net setDoNotTouch 0
set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_${best}_*" [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
odb::dbNet_destroy $net
puts "remove: cluster $best, $removed cells"
write_db $::env(BAD_ODB)
TCL
SPARE_ODB=$database BAD_ODB=$work/bad.odb openroad -no_init -no_splash -exit "$work/remove.tcl" > "$work/remove.log" 2>&1 \
  || { tail -5 "$work/remove.log"; echo "spare_report_bad: FAIL, could not write the damaged database"; exit 1; }
grep '^remove:' "$work/remove.log"

echo "spare_report_bad: running scripts/spare_report.tcl on the damaged database"
set +e
SPARE_ODB=$work/bad.odb openroad -no_init -no_splash -exit scripts/spare_report.tcl > "$work/log" 2>&1
status=$?
set -e
grep '^spare_report:' "$work/log" | tail -16

if [ $status -eq 0 ]; then
  echo "spare_report_bad: FAIL, the report passed a database with a cluster missing"
  exit 1
fi
if ! grep -Eq '^spare_report: nand2 .* FAIL$' "$work/log" || ! tail -1 "$work/log" | grep -q '^spare_report: FAIL, '; then
  echo "spare_report_bad: FAIL, the report failed for another reason (status $status)"
  exit 1
fi
echo "spare_report_bad: PASS, the report rejected the hole that the missing cluster leaves"
