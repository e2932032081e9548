#!/usr/bin/env bash
# Workload power estimate
set -euo pipefail

fail() {
    echo "power_estimate: FAIL, $1"
    exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: scripts/power_estimate.sh DATABASE OUTDIR [SPEF]"
database=$(realpath -s -m "$1")
outdir=$(realpath -s -m "$2")
spef=""
[ $# -eq 3 ] && spef=$(realpath -s -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
scripts=$root/scripts
limit=${POWER_ESTIMATE_TIMEOUT:-1800}
started=$(date +%s)

step() {
    echo "power_estimate: $1 ($(( $(date +%s) - started )) s)"
}

# Check the tools and inputs
for tool in openroad verilator python3 make timeout realpath; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"
libs="$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
models="$cells/verilog/primitives.v $cells/verilog/sky130_fd_sc_hd.v"
for sram in $srams; do
    libs="$libs $macros/lib/${sram}_TT_1p8V_25C.lib"
    models="$models $macros/verilog/$sram.v"
done
rc=$FLOW_HOME/platforms/sky130hd/setRC.tcl
sdc=$root/constraints/demod.sdc
for file in $libs $models $rc $sdc $scripts/power_estimate.tcl $scripts/power_estimate.py $scripts/power_estimate.cpp; do
    [ -f "$file" ] || fail "missing $file"
done
[ -f "$database" ] || fail "missing database $database"
[ -z "$spef" ] || [ -f "$spef" ] || fail "missing SPEF $spef"

# Read the bench from design.json
bench=$(cd "$root" && python3 -c '
import json
bench = json.load(open("design.json"))["bench"]
print(bench["top"])
print(" ".join(bench["files"]))
print(" ".join(bench["inc"]))') || fail "design.json has no bench entry"
top=$(sed -n 1p <<< "$bench")
bench_files=$(sed -n 2p <<< "$bench")
includes=$(sed -n 3p <<< "$bench")
[ -n "$top" ] && [ -n "$bench_files" ] || fail "design.json's bench names no top or files"

mkdir -p "$outdir"
rm -rf "$outdir/netlist" "$outdir/bench" "$outdir/power"
mkdir -p "$outdir/netlist" "$outdir/bench/run" "$outdir/power"
echo "power_estimate: database $database"
echo "power_estimate: parasitics ${spef:-estimated from placement}, output folder $outdir"

# Write the netlist
step "writing the netlist"
POWER_STEP=netlist POWER_ODB=$database POWER_NETLIST=$outdir/netlist/written.v \
    openroad -no_init -no_splash -threads 4 -exit "$scripts/power_estimate.tcl" \
    > "$outdir/netlist/write.log" 2>&1 || { tail -5 "$outdir/netlist/write.log"; fail "the netlist could not be written, see $outdir/netlist/write.log"; }
grep '^power_estimate:' "$outdir/netlist/write.log" || true
[ -s "$outdir/netlist/written.v" ] || fail "openroad wrote no netlist"
python3 "$scripts/power_estimate.py" netlist "$outdir/netlist/written.v" "$outdir/netlist/bench.v" "$outdir/netlist/nets.tsv"

# Build the bench around the netlist
step "building the bench"
# Trace the netlist's nets and not the cells' insides
# Tracing stays on in the file of the bench top, since an instance in an
# untraced file hides its whole subtree. It goes off in the other bench files,
# whose traced locals stop Verilator 5.046 with an internal error in V3Localize.
{
    echo '`verilator_config'
    echo "tracing_off -file \"$cells/verilog/*\""
    echo "tracing_off -file \"$macros/verilog/*\""
    for file in $bench_files; do
        grep -Eq "^\s*module\s+$top\b" "$root/$file" || echo "tracing_off -file \"$root/$file\""
    done
    for folder in $includes; do
        echo "tracing_off -file \"$root/$folder/*.svh\""
    done
} > "$outdir/bench/trace.vlt"
sources=""
for file in $bench_files; do
    sources="$sources $root/$file"
done
include_flags=""
for folder in $includes; do
    include_flags="$include_flags -I$root/$folder"
done
# Read the kit's functional cell models, without unit delays
if ! verilator --cc --exe -j 4 --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-assign unique --x-initial unique \
        --output-split 20000 --output-split-cfuncs 1000 \
        --Mdir "$outdir/bench/obj" --prefix Vbench --top-module "$top" -o bench \
        $include_flags "$outdir/bench/trace.vlt" $models "$outdir/netlist/bench.v" \
        "$root/rtl/demod_pkg.sv" $sources "$scripts/power_estimate.cpp" \
        > "$outdir/bench/verilate.log" 2>&1; then
    grep '%Error' "$outdir/bench/verilate.log" | head -10
    fail "Verilator failed, see $outdir/bench/verilate.log"
fi
step "compiling the bench"
# Compile without optimization. The netlist's evaluation is one 13 MB source
# file, about 10 minutes to compile at -O1 against 1 minute at -O0.
if ! make -s -C "$outdir/bench/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1 \
        > "$outdir/bench/compile.log" 2>&1; then
    grep -m10 'error' "$outdir/bench/compile.log" || tail -10 "$outdir/bench/compile.log"
    fail "the bench does not compile, see $outdir/bench/compile.log"
fi
[ -x "$outdir/bench/obj/bench" ] || fail "no bench binary in $outdir/bench/obj"

# Run the workload
step "running the workload"
ln -sfn "$root/tests" "$outdir/bench/run/tests"
set +e
(cd "$outdir/bench/run" && timeout "$limit" ../obj/bench +verilator+seed+1 +test=workload +period_ns=13.333 \
    +saif="$outdir/bench/activity.saif") > "$outdir/bench/run.log" 2>&1
status=$?
set -e
grep -E '^\[|^BENCH' "$outdir/bench/run.log" | tail -12 | sed 's/^/power_estimate: bench: /'
[ $status -ne 124 ] || fail "the workload timed out after $limit s"
[ $status -eq 0 ] || fail "the bench exited with status $status, see $outdir/bench/run.log"
grep -q '^BENCH FAIL' "$outdir/bench/run.log" && fail "the workload failed on this netlist"
grep -q '^BENCH PASS' "$outdir/bench/run.log" || fail "the bench printed no BENCH PASS"
[ -s "$outdir/bench/activity.saif" ] || fail "the bench wrote no activity"

# Turn the switching into activity per net
step "reading the activity"
python3 "$scripts/power_estimate.py" activity "$outdir/bench/activity.saif" "$outdir/netlist/nets.tsv" \
    "$outdir/power/activity.tsv" --scope "$top.dut"

# Estimate the power
step "estimating the power"
# The activity propagation, which is what applies each pin's activity, does
# not cross clock-to-output arcs of cells without flip-flops, and so would
# leave the SRAM read data and everything it drives at zero. Read copies of
# the SRAM Liberty whose read arcs are combinational: power only uses them
# to reach those pins.
power_libs="$cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
for sram in $srams; do
    copy=$outdir/power/${sram}_TT_1p8V_25C.lib
    sed -E 's/timing_type *: *falling_edge *;/timing_type : combinational;/' \
        "$macros/lib/${sram}_TT_1p8V_25C.lib" > "$copy"
    grep -q 'timing_type : combinational;' "$copy" || fail "no read arc to rewrite in the $sram Liberty"
    power_libs="$power_libs $copy"
done
# Without a tree, clock pins take 0.09 ns, the mean register clock pin slew
# of release 2.0's tree at this corner.
set +e
POWER_STEP=power POWER_ODB=$database POWER_SPEF=$spef POWER_LIBS=$power_libs POWER_RC=$rc POWER_SDC=$sdc \
    POWER_ACTIVITY=$outdir/power/activity.tsv POWER_OUTDIR=$outdir/power \
    POWER_CLOCKS="core_clk 13.333 rx_fclk 16.0 hclk 20.0" POWER_IDEAL_SLEW=0.09 POWER_SRAM_MW=4.0 \
    openroad -no_init -no_splash -threads 4 -exit "$scripts/power_estimate.tcl" > "$outdir/power/power.log" 2>&1
status=$?
set -e
if [ $status -ne 0 ] || ! tail -1 "$outdir/power/power.log" | grep -q '^power_estimate: total '; then
    grep -E '^power_estimate:|Error' "$outdir/power/power.log" | tail -10
    fail "the power step failed (status $status), see $outdir/power/power.log"
fi
grep '^power_estimate:' "$outdir/power/power.log" | sed '$d'
step "done"
tail -1 "$outdir/power/power.log"
