#!/usr/bin/env bash
# Placed-design check against broken constraints
#
# Adds a port name that matches nothing and an exception that covers no path
# to the flow constraints, and expects flow/check_placed.tcl to fail on both.
# Needs a placed database: run 'make place' first.
set -euo pipefail

results=${RESULTS_DIR:-build/flow/results/sky130hd/demod/base}
views=${VIEWS_DIR:-build/flow/views}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

echo "check_placed_bad: writing constraints with an unmatched name and an empty exception"
cat flow/demod_flow.sdc > "$work/bad.sdc"
cat >> "$work/bad.sdc" <<'SDC'
set_load 0.020 [get_ports no_such_port]
set_max_delay 5.0 -from [get_clocks hclk] -to [get_clocks rx_fclk]
SDC

echo "check_placed_bad: running flow/check_placed.tcl on $results"
set +e
RESULTS_DIR=$results CHECK_SDC=$work/bad.sdc \
  CHECK_LIBS="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
  openroad -no_init -no_splash -threads 8 -exit flow/check_placed.tcl > "$work/log" 2>&1
status=$?
set -e
grep '^check:\|^  ' "$work/log" | head -40

if [ $status -eq 0 ]; then
  echo "check_placed_bad: FAIL, the check passed broken constraints"
  exit 1
fi
for expected in "constraints read without unmatched names ... FAIL" "exceptions match paths ... FAIL"; do
  if ! grep -q "$expected" "$work/log"; then
    echo "check_placed_bad: FAIL, no '$expected'"
    exit 1
  fi
done
echo "check_placed_bad: PASS, the check rejected both faults"
