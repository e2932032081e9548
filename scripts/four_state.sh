#!/usr/bin/env bash
# Four-state reset check
#
# Icarus Verilog cannot read the RTL (rtl/sincos_table.sv uses unpacked array
# parameters), so the bench runs on the synthesized gate netlist with the kit's
# cell models. Their primitives start every flop at X and propagate X the way
# the cells do, and the netlist is the logic that is built. Give another
# netlist, such as one written from a placed or routed database, as the first
# argument. Any further arguments are passed to the simulation.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -s -m "${1:-$root/build/flow/results/sky130hd/demod/base/1_2_yosys.v}")
shift || true
cd "$root"
work=${FOUR_STATE_WORK:-build/fourstate/run}
limit=${FOUR_STATE_TIMEOUT:-1200}

fail() {
    echo "four_state: $1"
    echo "FOUR STATE FAIL"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout stdbuf; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
macros="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
    [ -f "$file" ] || fail "missing kit model $file"
done
[ -f "$netlist" ] || fail "missing netlist $netlist"
mkdir -p "$work/models"
echo "four_state: netlist $netlist, work folder $work"

# Copy the SRAM models with the memory declared before its first use and the access messages off
# Icarus rejects the kit models as they are, because the read messages name
# the memory above its declaration.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    {
        echo '`timescale 1ns/1ps'
        awk '/^reg \[DATA_WIDTH-1:0\] +mem /{next}
             {sub(/parameter VERBOSE = 1 /, "parameter VERBOSE = 0 ")}
             /^  reg  csb0_reg;/{print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}
             {print}' "$macros/$macro.v"
    } > "$work/models/$macro.v"
    grep -q '^  reg \[DATA_WIDTH-1:0\] mem ' "$work/models/$macro.v" || fail "could not rewrite the $macro model"
done

# Compile
echo "four_state: compiling with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work/four_state.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work"/models/*.v "$netlist" \
        tests/reset/four_state_tb.sv > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "compile failed, see $work/compile.log"
fi
echo "four_state: compiled in $(( $(date +%s) - start )) s"

# Simulate
start=$(date +%s)
set +e
timeout "$limit" stdbuf -oL vvp -n "$work/four_state.vvp" "$@" 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -v '\$finish called'
status=${PIPESTATUS[0]}
set -e
echo "four_state: simulated in $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
    fail "simulation timed out after $limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "simulator exited with status $status"
fi
if grep -q '^FOUR STATE FAIL' "$work/sim.log"; then
    exit 1
fi
if [ "$(grep '^FOUR STATE' "$work/sim.log" | tail -1)" != "FOUR STATE PASS" ]; then
    fail "no result line in $work/sim.log"
fi
