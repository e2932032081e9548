#!/usr/bin/env bash
# Control unit benches

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/control"
build="$root/build/rtl-ctl/unit"
seeds=${SEEDS:-"1 2 3"}
control_seeds=${CONTROL_SEEDS:-1}

cd "$root"

# Check the tools and the kit
for tool in verilator make python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 2
    fi
done
macros="${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/verilog"
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$macros" ]; then
    echo "FAIL: SRAM models not found under \$PDK_ROOT"
    exit 2
fi

# Copy the SRAM models with their access messages off
mkdir -p "$build/models"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    {
        echo '`timescale 1ns/1ps'
        sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$macros/$macro.v"
    } > "$build/models/$macro.v"
done

# Use the equalizer files that design.json lists, else the stand-in
equalizer=${EQUALIZER:-$(python3 - "$root" <<'PY'
import json, os, sys
root = sys.argv[1]
try:
    files = json.load(open(os.path.join(root, "design.json")))["files"]
except (OSError, ValueError, KeyError):
    files = []
ours = {"rtl/demod_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_mux.sv", "rtl/clock_gate.sv", "rtl/sram_512x32.sv",
        "rtl/sram_256x32.sv", "rtl/ddr_capture.sv", "rtl/rx_capture.sv", "rtl/sample_fifo.sv", "rtl/sample_store.sv",
        "rtl/tap_store.sv", "rtl/metric_buffer.sv", "rtl/decoder_port.sv", "rtl/core_control.sv", "rtl/ahb_regs.sv",
        "rtl/demod.sv"}
if "rtl/equalizer.sv" in files:
    print(" ".join(name for name in files if name not in ours))
PY
)}
if [ -z "$equalizer" ]; then
    equalizer="build/rtl-ctl/stub/equalizer.sv"
fi
for file in $equalizer; do
    if [ ! -f "$file" ]; then
        echo "FAIL: equalizer source $file not found"
        exit 2
    fi
done

common="rtl/demod_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv $here/kit_cells.sv"
srams="$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
declare -A sources=(
    [fifo_tb]="$common rtl/clock_mux.sv rtl/ddr_capture.sv rtl/rx_capture.sv rtl/sample_fifo.sv"
    [sample_store_tb]="$common rtl/sram_512x32.sv rtl/sample_store.sv $srams"
    [metric_tb]="$common rtl/sram_512x32.sv rtl/metric_buffer.sv rtl/decoder_port.sv $srams"
    [control_tb]="$common rtl/clock_mux.sv rtl/sram_512x32.sv rtl/sram_256x32.sv rtl/ddr_capture.sv rtl/rx_capture.sv
                  rtl/sample_fifo.sv rtl/sample_store.sv rtl/tap_store.sv rtl/metric_buffer.sv rtl/decoder_port.sv
                  rtl/core_control.sv rtl/ahb_regs.sv $equalizer rtl/demod.sv $srams"
)
benches=${*:-"fifo_tb sample_store_tb metric_tb control_tb"}

passed=0
failed=0
for bench in $benches; do
    if [ -z "${sources[$bench]:-}" ]; then
        echo "FAIL: no bench named $bench"
        failed=$((failed + 1))
        continue
    fi

    # Build
    echo "== $bench: building"
    folder="$build/$bench"
    rm -rf "$folder"
    if ! verilator --binary --timing --timescale 1ns/1ps -j 3 --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
            --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
            --top-module "$bench" --Mdir "$folder" -o "$bench" \
            ${sources[$bench]} "$here/$bench.sv" > "$folder.build.log" 2>&1; then
        echo "FAIL: $bench does not build, see $folder.build.log"
        failed=$((failed + 1))
        continue
    fi

    # Run from several random start states
    runs=$seeds
    if [ "$bench" = control_tb ]; then
        runs=$control_seeds
    fi
    for seed in $runs; do
        log="$folder.seed$seed.log"
        echo "== $bench: seed $seed"
        "$folder/$bench" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
        grep -E '^(FAIL|PASS|  |[a-z_]+_tb:)' "$log" | sed 's/^/   /'
        if [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -1)" = "PASS" ] && ! grep -q '^FAIL' "$log"; then
            passed=$((passed + 1))
        else
            echo "   $bench seed $seed failed, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
