#!/usr/bin/env bash
# Floorplan check against a wrong orientation
#
# Copies the flow settings with sample buffer 1 flipped (MX, the orientation
# that puts its control pins on the core edge) and expects the floorplan check
# to fail on that setting. Needs a placed database: run 'make place' first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "check_floorplan_bad: copying flow/config.mk with sample_buffer_1 as MX"
sed 's/sample_buffer_1:sample_buf1:R180/sample_buffer_1:sample_buf1:MX/' flow/config.mk > "$work/config.mk"
if cmp -s flow/config.mk "$work/config.mk"; then
  echo "check_floorplan_bad: FAIL, the orientation setting was not found in flow/config.mk"
  exit 1
fi

echo "check_floorplan_bad: running scripts/check_floorplan.tcl on $results"
set +e
CONFIG=$work/config.mk RESULTS_DIR=$results \
  openroad -no_init -no_splash -threads 8 -exit scripts/check_floorplan.tcl > "$work/log" 2>&1
status=$?
set -e
cat "$work/log"

if [ $status -eq 0 ]; then
  echo "check_floorplan_bad: FAIL, the check passed a wrong orientation"
  exit 1
fi
if ! grep -q "check: setting: sample_buffer_1 orientation R180 ... FAIL" "$work/log"; then
  echo "check_floorplan_bad: FAIL, the check failed for another reason"
  exit 1
fi
echo "check_floorplan_bad: PASS, the check rejected the wrong orientation"
