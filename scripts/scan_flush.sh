#!/usr/bin/env bash
# Scan chain flush
#
# Usage: scripts/scan_flush.sh NETLIST
# NETLIST is a flat Verilog netlist of demod, or an OpenROAD database (.odb)
# from which one is written first.
#
# The bench runs in Icarus Verilog. On the placed netlist it compiles in about
# 10 s and shifts in about 3 minutes, where Verilator needs about 7 minutes to
# build, and its X values show a flop that no shifted bit has reached.
set -euo pipefail

fail() {
    echo "scan_flush: $1"
    echo "SCAN FLUSH FAIL"
    exit 1
}

[ $# -eq 1 ] || fail "usage: scripts/scan_flush.sh NETLIST"
input=$(realpath -s -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
name=$(basename "$input")
name=${name%.*}
work=${SCAN_WORK:-build/scan/$name}
limit=${SCAN_TIMEOUT:-1800}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout stdbuf; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || fail "missing kit model $file"
done
[ -f "$input" ] || fail "missing netlist $input"
mkdir -p "$work"
echo "scan_flush: input $input, work folder $work"

# Write the netlist from a database
case "$input" in
    *.odb)
        command -v openroad > /dev/null || fail "openroad not found"
        netlist="$work/$name.v"
        rm -f "$netlist"
        echo "scan_flush: writing $netlist"
        if ! SCAN_DB="$input" SCAN_NETLIST="$netlist" \
                timeout 600 openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/write.log" 2>&1 \
                || [ ! -s "$netlist" ]; then
            tail -5 "$work/write.log"
            fail "could not write a netlist from $input"
        fi
        ;;
    *)
        netlist="$input"
        ;;
esac

# Trace the chains
start=$(date +%s)
if ! python3 tests/scan/trace_chains.py "$netlist" --plusargs "$work/chains.args" --order "$work/chains.order"; then
    fail "the chains could not be traced"
fi
echo "scan_flush: traced in $(( $(date +%s) - start )) s"

# Compile
echo "scan_flush: compiling with $(iverilog -V 2>&1 | head -1)"
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_flush_tb -o "$work/scan_flush.vvp" \
        "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tests/scan/sram_stubs.v "$netlist" \
        tests/scan/scan_flush_tb.sv > "$work/compile.log" 2>&1; then
    tail -20 "$work/compile.log"
    fail "compile failed, see $work/compile.log"
fi
echo "scan_flush: compiled in $(( $(date +%s) - start )) s"

# Shift
start=$(date +%s)
set +e
timeout "$limit" stdbuf -oL vvp -n "$work/scan_flush.vvp" $(cat "$work/chains.args") 2>&1 \
    | tee "$work/sim.log" | grep --line-buffered -v '\$finish called'
status=${PIPESTATUS[0]}
set -e
echo "scan_flush: simulated in $(( $(date +%s) - start )) s"
if [ "$status" -eq 124 ]; then
    fail "simulation timed out after $limit s"
fi
if [ "$status" -ne 0 ]; then
    fail "simulator exited with status $status"
fi
if grep -q '^SCAN FLUSH FAIL' "$work/sim.log"; then
    exit 1
fi
if [ "$(grep '^SCAN FLUSH' "$work/sim.log" | tail -1)" != "SCAN FLUSH PASS" ]; then
    fail "no result line in $work/sim.log"
fi
