#!/usr/bin/env bash
# Four-state check against missing resets
#
# Runs scripts/four_state.sh twice and expects FOUR STATE FAIL from both: once
# with the resets never asserted, and once on a netlist copy in which the
# flop that drives hreadyout has its asynchronous set or reset tied off.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -s -m "${1:-$root/build/flow/results/sky130hd/demod/base/1_2_yosys.v}")
cd "$root"
work=build/fourstate/bad
mkdir -p "$work"
failures=0

expect_fail() {
    local name=$1 log=$2
    if grep -q '^FOUR STATE FAIL' "$log" && ! grep -q '^FOUR STATE PASS' "$log"; then
        echo "four_state_bad: $name ... ok, the check failed"
    else
        echo "four_state_bad: $name ... FAIL, the check did not fail"
        failures=$((failures + 1))
    fi
}

# Resets never asserted
echo "four_state_bad: running with the resets held high"
FOUR_STATE_WORK=$work/no_reset scripts/four_state.sh "$netlist" +skip_reset +check_cycles=300 \
    > "$work/no_reset.log" 2>&1 || true
grep '^four_state: .* = ' "$work/no_reset.log" | head -4 || true
grep '^four_state: .*unknown\|^FOUR STATE' "$work/no_reset.log" || true
expect_fail "resets never asserted" "$work/no_reset.log"

# Tie off the set of the hreadyout flop in a copy of the netlist
echo "four_state_bad: writing a netlist copy with the hreadyout flop's set tied high"
[ -f "$netlist" ] || { echo "four_state_bad: missing netlist $netlist"; exit 1; }
python3 - "$netlist" "$work/no_hreadyout_reset.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
cells = list(re.finditer(r"sky130_fd_sc_hd__df[rs]tp_\d+\s+[^;]*?\.Q\(hreadyout\)[^;]*;", text))
if len(cells) != 1:
    sys.exit(f"four_state_bad: expected one set or reset flop driving hreadyout, found {len(cells)}")
cell = cells[0]
changed = re.sub(r"\.(RESET_B|SET_B)\([^)]*\)", r".\1(1'b1)", cell.group(0))
open(sys.argv[2], "w").write(text[:cell.start()] + changed + text[cell.end():])
print("four_state_bad: " + " ".join(changed.split()[:2]) + " set or reset tied high")
PY
FOUR_STATE_WORK=$work/no_hreadyout_reset scripts/four_state.sh "$work/no_hreadyout_reset.v" +check_cycles=300 \
    > "$work/no_hreadyout_reset.log" 2>&1 || true
grep '^four_state: .* = ' "$work/no_hreadyout_reset.log" | head -4 || true
grep '^four_state: .*unknown\|^FOUR STATE' "$work/no_hreadyout_reset.log" || true
expect_fail "hreadyout flop without reset" "$work/no_hreadyout_reset.log"
if ! grep -q '^four_state: .* hreadyout = ' "$work/no_hreadyout_reset.log"; then
    echo "four_state_bad: hreadyout was not reported unknown"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "four_state_bad: FAIL"
    exit 1
fi
echo "four_state_bad: PASS, both faults were caught"
