#!/usr/bin/env bash
# Power estimate on bad inputs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/flow/results/sky130hd/demod/base}
database=$(realpath -s -m "${POWER_BAD_ODB:-$results/4_cts.odb}")
if [ -n "${POWER_BAD_WORK:-}" ]; then
  work=$POWER_BAD_WORK
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi

if [ ! -f "$database" ]; then
  echo "power_estimate_bad: FAIL, missing database $database"
  exit 1
fi

# Run the estimate and expect a failure from the named step
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  set +e
  "$root/scripts/power_estimate.sh" "$@" 2>&1 | tee "$work/$name.log" | grep --line-buffered '^power_estimate:'
  local status=${PIPESTATUS[0]}
  set -e
  if [ "$status" -eq 0 ]; then
    echo "power_estimate_bad: FAIL, the estimate passed the $name input"
    exit 1
  fi
  if ! tail -1 "$work/$name.log" | grep -Eq "^power_estimate: FAIL, ($pattern)"; then
    echo "power_estimate_bad: FAIL, the $name input failed for another reason (status $status)"
    exit 1
  fi
  echo "power_estimate_bad: the $name input failed as expected (status $status)"
}

# Give a database that does not exist
echo "power_estimate_bad: a database that does not exist"
expect_failure missing "missing database" "$work/absent.odb" "$work/missing"

# Remove one metric buffer SRAM
# The bench is built in full before the workload can fail, about 10 minutes.
echo "power_estimate_bad: removing one metric buffer SRAM from $database"
cat > "$work/remove.tcl" <<'TCL'
read_db $::env(POWER_BAD_ODB)
set block [ord::get_db_block]
set removed ""
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]] && [string match *metric_buf* [$inst getName]]} {
    set removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    break
  }
}
if {$removed eq ""} {
  puts "remove: no metric buffer SRAM"
  exit 1
}
puts "remove: $removed"
write_db $::env(POWER_BAD_OUT)
TCL
POWER_BAD_ODB=$database POWER_BAD_OUT=$work/no_sram.odb openroad -no_init -no_splash -exit "$work/remove.tcl" \
  > "$work/remove.log" 2>&1 \
  || { tail -5 "$work/remove.log"; echo "power_estimate_bad: FAIL, could not write the damaged database"; exit 1; }
grep '^remove:' "$work/remove.log"

# Estimate the damaged database
echo "power_estimate_bad: estimating the damaged database"
expect_failure no_sram "the workload failed|the bench printed no BENCH PASS|the bench exited|the workload timed out|no activity" \
  "$work/no_sram.odb" "$work/no_sram"

echo "power_estimate_bad: PASS, the estimate rejected both bad inputs"
