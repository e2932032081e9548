#!/usr/bin/env bash
# Power breakdown against a short table row
set -euo pipefail

signoff=${POWER_SIGNOFF:-build/signoff/demod}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Check the sign-off output
for part in report.json power/instances.tsv layout/final.v parasitics/tt_025C_1v80.spef; do
  if [ ! -f "$signoff/$part" ]; then
    echo "power_breakdown_bad: FAIL, missing $signoff/$part (set POWER_SIGNOFF to a sign-off output)"
    exit 1
  fi
done
origin=$(cd "$signoff" && pwd)

# Link the inputs that stay whole
echo "power_breakdown_bad: linking the inputs of $origin into $work/signoff"
mkdir -p "$work/signoff/power" "$work/signoff/layout" "$work/signoff/parasitics"
ln -s "$origin/report.json" "$work/signoff/report.json"
ln -s "$origin/layout/final.v" "$work/signoff/layout/final.v"
ln -s "$origin/parasitics/tt_025C_1v80.spef" "$work/signoff/parasitics/tt_025C_1v80.spef"
for library in "$origin"/power/macro*.lib; do
  ln -s "$library" "$work/signoff/power/"
done

# Drop one column of one register row
line=$(awk -F '\t' 'NR > 1 && $2 ~ /sdfxtp/ { print NR; exit }' "$origin/power/instances.tsv")
if [ -z "$line" ]; then
  echo "power_breakdown_bad: FAIL, found no register row to damage"
  exit 1
fi
echo "power_breakdown_bad: dropping the switching_w column at line $line of power/instances.tsv"
awk -F '\t' -v OFS='\t' -v line="$line" 'NR == line { print $1, $2, $3, $5, $6; next } { print }' \
  "$origin/power/instances.tsv" > "$work/signoff/power/instances.tsv"

# Run on the damaged table
echo "power_breakdown_bad: running scripts/power_breakdown.py on the damaged table"
set +e
python3 scripts/power_breakdown.py "$work/signoff" > "$work/log" 2>&1
status=$?
set -e
grep '^power_breakdown:' "$work/log" | tail -3
if [ $status -eq 0 ]; then
  echo "power_breakdown_bad: FAIL, the breakdown passed a table row with a column missing"
  exit 1
fi
expected="^power_breakdown: FAIL, .*instances.tsv line $line does not parse (5 columns of 6)"
if ! tail -1 "$work/log" | grep -q "$expected"; then
  echo "power_breakdown_bad: FAIL, the breakdown failed for another reason (status $status)"
  exit 1
fi
echo "power_breakdown_bad: the breakdown rejected the short row (status $status)"

# Run on the whole output
echo "power_breakdown_bad: running scripts/power_breakdown.py on $signoff"
if ! python3 scripts/power_breakdown.py "$signoff" > "$work/good.log" 2>&1; then
  tail -3 "$work/good.log"
  echo "power_breakdown_bad: FAIL, the breakdown rejected the whole output"
  exit 1
fi
grep -A1 '^  against sign-off' "$work/good.log"
echo "power_breakdown_bad: PASS, the breakdown rejects a short row and takes the whole output"
