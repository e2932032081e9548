#!/usr/bin/env bash
# Recovery sequence of the bench on a chosen RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${RECOVERY_BUILD:-$root/build/recovery_bench}
jobs=${JOBS:-4}
period=13.333

cd "$root"

# Check the tools and the kit
for tool in verilator python3 make; do
    if ! command -v "$tool" > /dev/null; then
        echo "recovery_bench: FAIL, $tool not found"
        exit 1
    fi
done
macros="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog"
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$macros" ]; then
    echo "recovery_bench: FAIL, SRAM models not found under \$PDK_ROOT"
    exit 1
fi

rm -rf "$build"
mkdir -p "$build/models"

# Copy the SRAM models with their access messages off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    {
        echo '`timescale 1ns/1ps'
        sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$macros/$macro.v"
    } > "$build/models/$macro.v"
done

# Take the design files of design.json from the chosen RTL folder
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $design_files; do
    source="$rtl/${file#rtl/}"
    if [ ! -f "$source" ]; then
        echo "recovery_bench: FAIL, $source not found"
        exit 1
    fi
    sources+=("$source")
done
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench with the case files of tests/cases
echo "recovery_bench: verilating the bench against $rtl"
if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -j "$jobs" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT \
        --output-split 20000 --output-split-cfuncs 1000 \
        --top-module demod_tb --Mdir "$build/obj" -o bench -Itests/cases -Itb \
        "$build"/models/*.v tests/unit/control/kit_cells.sv "${sources[@]}" $bench_files > "$build/build.log" 2>&1; then
    grep -m5 '%Error' "$build/build.log"
    echo "recovery_bench: FAIL, the bench does not verilate, see $build/build.log"
    exit 1
fi

# Compile the test program unoptimized, because the optimizer takes minutes over its one large function
for file in "$build"/obj/Vdemod_tb___024root__*.cpp; do
    if [ "$(stat -c %s "$file")" -gt 4000000 ]; then
        class=$(basename "$file" .cpp)
        {
            echo "VM_CLASSES_FAST := \$(filter-out $class,\$(VM_CLASSES_FAST))"
            echo "VM_CLASSES_SLOW += $class"
        } >> "$build/obj/Vdemod_tb_classes.mk"
    fi
done
echo "recovery_bench: compiling the bench"
if ! make -C "$build/obj" -f Vdemod_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
    grep -m5 -i 'error' "$build/build.log"
    echo "recovery_bench: FAIL, the bench does not compile, see $build/build.log"
    exit 1
fi

# Run the recovery sequence and print its summary
echo "recovery_bench: running +test=recovery"
log="$build/recovery.log"
"$build/obj/bench" +test=recovery +period_ns=$period > "$log" 2>&1
status=$?
sed -n '/recovery: stream, pairing/,/recoveries failed/p' "$log" | sed 's/^\[[^]]*\] /recovery_bench: /'
grep -m10 'BENCH FAIL' "$log"
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    echo "recovery_bench: PASS, see $log"
    exit 0
fi
echo "recovery_bench: FAIL (exit $status), see $log"
exit 1
