#!/usr/bin/env bash
# Show that the lockstep test fails on a broken copy of the RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/lockstep"
scratch="$root/build/lockstep-broken"
test=${LOCKSTEP_TESTS:-workload}

# Copy the RTL and invert the enable of the FFE output gate
rm -rf "$scratch"
mkdir -p "$scratch/rtl"
cp "$root"/rtl/*.sv "$scratch/rtl/"
python3 - "$scratch/rtl/ffe.sv" <<'PY' || { echo "broken: FAIL, the edit did not apply"; exit 1; }
import sys
path = sys.argv[1]
text = open(path).read()
old = "    .enable    (valid_stage[3]),"
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, "    .enable    (!valid_stage[3]),"))
PY
echo "broken: u_ffe.u_output_gate enable inverted in $scratch/rtl/ffe.sv"

# Run the lockstep test on the copy and expect a difference
echo "broken: running the lockstep test on the broken copy ($test)"
log="$scratch/run.log"
RTL_DIR="$scratch/rtl" LOCKSTEP_BUILD="$scratch/lockstep" LOCKSTEP_TESTS="$test" \
    "$here/run.sh" 2>&1 | tee "$log" | sed 's/^/    /'
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q 'lockstep:.* differs' "$scratch/lockstep/"*.log 2> /dev/null; then
    echo "broken: PASS, the lockstep test failed as expected: $(grep -h -m1 'lockstep:.* differs' "$scratch/lockstep/"*.log)"
    exit 0
fi
echo "broken: FAIL, the lockstep test did not report a difference (exit $status), see $log"
exit 1
