#!/usr/bin/env bash
# Lockstep test against release 2.0
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/lockstep"
release=4a154c5
rtl=${RTL_DIR:-$root/rtl}
build=${LOCKSTEP_BUILD:-$root/build/lockstep}
period=13.333

cd "$root"

# Check the tools and the kit
for tool in verilator git python3 make; do
    if ! command -v "$tool" > /dev/null; then
        echo "lockstep: FAIL, $tool not found"
        exit 2
    fi
done
macros="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog"
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$macros" ]; then
    echo "lockstep: FAIL, SRAM models not found under \$PDK_ROOT"
    exit 2
fi
if ! git cat-file -e "$release:design.json" 2> /dev/null; then
    echo "lockstep: FAIL, commit $release not found"
    exit 2
fi

rm -rf "$build"
mkdir -p "$build/design" "$build/release20" "$build/models" "$build/git"

# Copy the SRAM models with their access messages off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    {
        echo '`timescale 1ns/1ps'
        sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$macros/$macro.v"
    } > "$build/models/$macro.v"
done

# Prefix both designs, so that an instance that the renaming misses cannot
# bind to the other copy and fails to elaborate instead
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $design_files; do
    source="$rtl/${file#rtl/}"
    if [ ! -f "$source" ]; then
        echo "lockstep: FAIL, $source not found"
        exit 2
    fi
    sources+=("$source")
done
python3 "$here/prefix.py" design_ "$build/design" "${sources[@]}" || exit 2

release_files=$(git show "$release:design.json" | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
sources=()
for file in $release_files; do
    git show "$release:$file" > "$build/git/$(basename "$file")" || { echo "lockstep: FAIL, $file not in $release"; exit 2; }
    sources+=("$build/git/$(basename "$file")")
done
python3 "$here/prefix.py" release20_ "$build/release20" "${sources[@]}" || exit 2

# Build the released bench around the wrapper
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ordered() {
    local folder=$1
    shift
    for file in "$@"; do
        echo "$folder/$(basename "$file")"
    done
}
echo "lockstep: verilating the bench with both designs"
if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -j 4 --x-initial unique --x-assign unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT -Werror-MODDUP \
        --output-split 20000 --output-split-cfuncs 1000 \
        --top-module demod_tb --Mdir "$build/obj" -o bench -Itests/cases -Itb \
        "$build"/models/*.v tests/unit/control/kit_cells.sv \
        $(ordered "$build/design" $design_files) $(ordered "$build/release20" $release_files) \
        "$here/demod.sv" $bench_files > "$build/build.log" 2>&1; then
    grep -m5 '%Error' "$build/build.log"
    echo "lockstep: FAIL, the bench does not verilate, see $build/build.log"
    exit 1
fi

# Compile the bench's test program unoptimized, since it is one function of
# several MB that the optimizer takes many minutes over
for file in "$build"/obj/Vdemod_tb___024root__*.cpp; do
    if [ "$(stat -c %s "$file")" -gt 4000000 ]; then
        class=$(basename "$file" .cpp)
        {
            echo "VM_CLASSES_FAST := \$(filter-out $class,\$(VM_CLASSES_FAST))"
            echo "VM_CLASSES_SLOW += $class"
        } >> "$build/obj/Vdemod_tb_classes.mk"
    fi
done
echo "lockstep: compiling the bench"
if ! make -C "$build/obj" -f Vdemod_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
    grep -m5 -i 'error' "$build/build.log"
    echo "lockstep: FAIL, the bench does not compile, see $build/build.log"
    exit 1
fi

# Run every test of the released bench
tests=${LOCKSTEP_TESTS:-$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')}
passed=0
failed=0
for test in $tests; do
    log="$build/$test.log"
    start=$(date +%s)
    "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=$period > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    compared=$(sed -n 's/^lockstep: \([0-9]*\) comparisons.*/\1/p' "$log" | tail -1)
    if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" \
            && [ -n "$compared" ] && [ "$compared" -gt 0 ]; then
        echo "lockstep: $test PASS, $compared comparisons, ${seconds} s"
        passed=$((passed + 1))
    else
        echo "lockstep: $test FAIL (exit $status), see $log"
        grep -m3 -E 'lockstep:.*differs|BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" | sed 's/^/    /'
        failed=$((failed + 1))
    fi
done

echo "lockstep: $passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
    echo "lockstep: FAIL"
    exit 1
fi
echo "lockstep: PASS"
