#!/usr/bin/env bash
# Recovery trial
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/recovery_trial"
rtl=${RTL_DIR:-$root/rtl}
build=${TRIAL_BUILD:-$root/build/recovery_trial}
jobs=4
period=13.333

cd "$root"

# Check the tools and the kit
for tool in verilator python3 make timeout xargs; do
    if ! command -v "$tool" > /dev/null; then
        echo "recovery_trial: FAIL, $tool not found"
        exit 1
    fi
done
macros="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog"
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$macros" ]; then
    echo "recovery_trial: FAIL, SRAM models not found under \$PDK_ROOT"
    exit 1
fi

rm -rf "$build"
mkdir -p "$build/cases" "$build/models" "$build/runs"

# Generate the case files and the streams
echo "recovery_trial: writing 8,000-symbol case files and the trial streams into $build/cases"
if ! python3 model/gen_cases.py --taps 10 --symbols 8000 --out "$build/cases" > "$build/gen_cases.log" 2>&1; then
    tail -5 "$build/gen_cases.log"
    echo "recovery_trial: FAIL, gen_cases.py failed"
    exit 1
fi
if ! python3 "$here/make_streams.py" --taps 10 --symbols 8000 --out "$build/cases" 2>&1 \
        | grep -v '^  wrote' | tee "$build/make_streams.log"; then
    echo "recovery_trial: FAIL, make_streams.py failed"
    exit 1
fi

# Copy the SRAM models with their access messages off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    {
        echo '`timescale 1ns/1ps'
        sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$macros/$macro.v"
    } > "$build/models/$macro.v"
done

# Check the RTL files
design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=()
for file in $design_files; do
    source="$rtl/${file#rtl/}"
    if [ ! -f "$source" ]; then
        echo "recovery_trial: FAIL, $source not found"
        exit 1
    fi
    sources+=("$source")
done

# Build a bench from the bench files in one folder against the RTL with the trial's cases.svh
build_bench() {
    local bench_dir=$1 obj=$2 bench_files=()
    for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'); do
        bench_files+=("$bench_dir/$(basename "$file")")
    done
    echo "recovery_trial: verilating the bench from $bench_dir against $rtl"
    if ! verilator --cc --exe --main --timing --timescale 1ns/1ps -j 4 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-UNOPTFLAT \
            --output-split 20000 --output-split-cfuncs 1000 \
            --top-module demod_tb --Mdir "$obj" -o bench -I"$build/cases" -I"$bench_dir" \
            "$build"/models/*.v tests/unit/control/kit_cells.sv "${sources[@]}" "${bench_files[@]}" \
            >> "$build/build.log" 2>&1; then
        grep -m5 '%Error' "$build/build.log"
        echo "recovery_trial: FAIL, the bench does not verilate, see $build/build.log"
        exit 1
    fi

    # Compile the test program unoptimized, because the optimizer takes minutes over its one large function
    for file in "$obj"/Vdemod_tb___024root__*.cpp; do
        if [ "$(stat -c %s "$file")" -gt 4000000 ]; then
            class=$(basename "$file" .cpp)
            {
                echo "VM_CLASSES_FAST := \$(filter-out $class,\$(VM_CLASSES_FAST))"
                echo "VM_CLASSES_SLOW += $class"
            } >> "$obj/Vdemod_tb_classes.mk"
        fi
    done
    echo "recovery_trial: compiling the bench in $obj"
    if ! make -C "$obj" -f Vdemod_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1; then
        grep -m5 -i 'error' "$build/build.log"
        echo "recovery_trial: FAIL, the bench does not compile, see $build/build.log"
        exit 1
    fi
}
: > "$build/build.log"
build_bench tb "$build/obj"

# List the cases, one a line: kind, name and plusargs
list="$build/cases.txt"
: > "$list"
for channel in c1 c2 c3; do
    for offset in 0hz p6hz m6hz p64hz m64hz p150hz m150hz p1k m1k p10k m10k; do
        gain=0c06
        case $offset in *10k) gain=0a05 ;; esac
        for noise in n04 n10; do
            for seed in 11 12 13 14; do
                stream="${channel}_${offset}_${noise}_s${seed}"
                common="+stream=$stream +profile=$channel +gain=$gain"
                for service in 1000 1037 1111 1213; do
                    echo "main ${stream}_r${service} $common +odd=0 +service=$service +passes=3" >> "$list"
                    for wait in 0 250; do
                        echo "main ${stream}_w${service}_${wait} $common +odd=1 +service=$service +wait=$wait +passes=3" >> "$list"
                    done
                    echo "sweep ${stream}_w${service}_500 $common +odd=1 +service=$service +wait=500 +passes=3" >> "$list"

                    # Sweep the offsets under 200 Hz from the first reset point only, to keep the trial short
                    case $offset in *hz) [ "$service" -ne 1000 ] && continue ;; esac
                    for wait in 1000 2000; do
                        echo "sweep ${stream}_w${service}_${wait} $common +odd=1 +service=$service +wait=$wait +passes=3" >> "$list"
                    done
                    echo "sweep ${stream}_w${service}_4000 $common +odd=1 +service=$service +wait=4000 +passes=1" >> "$list"
                done
                echo "flat ${stream}_f1000 $common +odd=0 +service=1000 +series=24 +passes=0" >> "$list"
            done
        done
    done
done

# Run one case and append its result line, or an error line when it cannot run
run_case() {
    local kind=$1 name=$2
    shift 2
    local log="$logs/$name.log"
    timeout 300 "$bench" +test=recovery_trial +cases="$build/cases" "$@" +period_ns=$period > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 '^TRIAL ' "$log")
    if [ $status -eq 0 ] && [ -n "$line" ] && grep -q '^BENCH PASS' "$log" \
            && ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
        echo "$kind $name ok $line" >> "$results"
    else
        echo "$kind $name error exit=$status log=$log" >> "$results"
    fi
}
export -f run_case
export build period

# Run the cases of a list on a bench, at most four at a time
run_list() {
    local cases=$1 count
    count=$(wc -l < "$cases")
    export bench=$2 results=$3 logs=$4
    mkdir -p "$logs"
    : > "$results"
    echo "recovery_trial: running $count cases on $bench, $jobs at a time"
    local start
    start=$(date +%s)
    xargs -P "$jobs" -L 1 bash -c 'run_case "$@"' _ < "$cases" &
    local runner=$! ticks=0
    while kill -0 "$runner" 2> /dev/null; do
        sleep 5
        ticks=$(( ticks + 1 ))
        if [ $(( ticks % 6 )) -eq 0 ]; then
            echo "recovery_trial: $(wc -l < "$results") of $count cases done after $(( $(date +%s) - start )) s"
        fi
    done
    wait "$runner"
    echo "recovery_trial: $count cases ran in $(( $(date +%s) - start )) s"
}
run_list "$list" "$build/obj/bench" "$build/results.txt" "$build/runs"

# Run again the recoveries that step 4 stopped, on a bench copy that replays whatever step 4 reads.
# The copy differs only in the factor of step 4, so each run repeats its reads up to step 4 and
# then shows whether the link decided right after all.
stopped="$build/past_bar_cases.txt"
awk 'NR == FNR { if ($3 == "ok" && / lost=1 /) stop[$2] = 1; next } $2 in stop' \
    "$build/results.txt" "$list" > "$stopped"
: > "$build/past_bar.txt"
if [ -s "$stopped" ]; then
    mkdir -p "$build/past_bar_tb"
    cp tb/*.sv tb/*.svh "$build/past_bar_tb/"
    sed -i 's/^\(  localparam real RECOVERY_LOCK_FACTOR = \)2\.0;$/\11.0e6;/' "$build/past_bar_tb/demod_tb_recovery.svh"
    if ! grep -q '^  localparam real RECOVERY_LOCK_FACTOR = 1\.0e6;$' "$build/past_bar_tb/demod_tb_recovery.svh"; then
        echo "recovery_trial: FAIL, cannot raise RECOVERY_LOCK_FACTOR in the bench copy"
        exit 1
    fi
    build_bench "$build/past_bar_tb" "$build/obj_past_bar"
    run_list "$stopped" "$build/obj_past_bar/bench" "$build/past_bar.txt" "$build/runs_past_bar"
else
    echo "recovery_trial: step 4 stopped no recovery, so nothing runs past it"
fi

# Print the tables
python3 "$here/tables.py" "$list" "$build/results.txt" "$build/past_bar.txt" "$build/failures.txt"
