#!/bin/bash
# Equalizer unit tests: self-checking bench and model comparison
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TAPS=${TAPS:-12}
OUT=$ROOT/build/rtl-eq/unit-taps$TAPS
HERE=$ROOT/tests/unit/equalizer
FAILED=0

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "run: $tool not found"; exit 1; }
done
for file in "$ROOT/model/demod_model.py" "$ROOT/model/channel.py" "$HERE/rtl_files.f"; do
  [ -f "$file" ] || { echo "run: $file not found"; exit 1; }
done
mkdir -p "$OUT"
cd "$ROOT"

build() {
  local top=$1
  echo "run: building $top with TAPS=$TAPS"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -GTAPS=$TAPS --top-module $top -Mdir "$OUT/$top" \
    -f "$HERE/rtl_files.f" "$HERE/sky130_fd_sc_hd__sdlclkp_2.v" "$HERE/$top.sv" > "$OUT/$top.build.log" 2>&1 \
    || { tail -20 "$OUT/$top.build.log"; echo "run: build of $top failed"; exit 1; }
}

build equalizer_tb
build equalizer_trace_tb

# Self-checking runs: rate 0 every slot, 1 one bubble in six, 2 one in four;
# quiet runs jump and load rarely, so that blocks of phase steps complete
while read -r name args; do
  log="$OUT/self_$name.log"
  "$OUT/equalizer_tb/Vequalizer_tb" $args > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "equalizer_tb: PASS" "$log"; then
    echo "run: self $name: $(grep 'symbols checked, .* dropped' "$log" | sed 's/equalizer_tb: //')"
  else
    echo "run: self $name FAILED (exit $status), see $log"
    grep -E "equalizer_tb: cycle|Assertion|Error" "$log" | head -5
    FAILED=1
  fi
done <<RUNS
full +seed=1 +rate=0 +changes +cycles=40000
sixth +seed=2 +rate=1 +changes +cycles=40000
quarter +seed=3 +rate=2 +cycles=40000
saturate +seed=4 +rate=1 +mu=0 +kp=0 +ki=2 +cycles=40000
lms_off +seed=5 +rate=2 +lms_off +cycles=20000
loop_off +seed=6 +rate=0 +loop_off +mu=15 +kp=15 +ki=15 +cycles=20000
blocks +seed=7 +rate=1 +quiet +changes +cycles=40000
blocks_full +seed=8 +rate=0 +quiet +cycles=40000
RUNS

# Model comparison: stimulus and trace from the model, cycle by cycle against the RTL
for name in full bubbles random; do
  dir="$OUT/case_$name"
  python3 "$HERE/make_case.py" --case $name --taps $TAPS --seed 7 --slots 8000 --out "$dir" | sed 's/^/run: /' \
    || { echo "run: case $name could not be made"; FAILED=1; continue; }
  "$OUT/equalizer_trace_tb/Vequalizer_trace_tb" +stimulus="$dir/stimulus.hex" +trace="$dir/rtl_trace.txt" \
    $(cat "$dir/settings.txt") > "$dir/sim.log" 2>&1 || { echo "run: simulation of case $name failed, see $dir/sim.log"; FAILED=1; continue; }
  if python3 "$HERE/compare_trace.py" --taps $TAPS "$dir/model_trace.json" "$dir/rtl_trace.txt" > "$dir/compare.log" 2>&1; then
    echo "run: model $name: $(tail -1 "$dir/compare.log" | sed 's/compare_trace: //')"
  else
    echo "run: model $name FAILED"
    head -12 "$dir/compare.log"
    FAILED=1
  fi
done

# Drive the bubble case from flops on the rising edge, as the core does
dir="$OUT/case_bubbles"
if [ -f "$dir/stimulus.hex" ]; then
  "$OUT/equalizer_trace_tb/Vequalizer_trace_tb" +stimulus="$dir/stimulus.hex" +trace="$dir/rtl_trace_flops.txt" +flop_inputs \
    $(cat "$dir/settings.txt") > "$dir/sim_flops.log" 2>&1 || { echo "run: flop-driven simulation failed, see $dir/sim_flops.log"; FAILED=1; }
  if python3 "$HERE/compare_trace.py" --taps $TAPS "$dir/model_trace.json" "$dir/rtl_trace_flops.txt" > "$dir/compare_flops.log" 2>&1; then
    echo "run: model bubbles, inputs from flops: $(tail -1 "$dir/compare_flops.log" | sed 's/compare_trace: //')"
  else
    echo "run: model bubbles, inputs from flops FAILED"
    head -12 "$dir/compare_flops.log"
    FAILED=1
  fi
fi

# The comparison must reject a trace with one value changed, in the datapath and in the table fields
dir="$OUT/case_full"
if [ -f "$dir/rtl_trace.txt" ]; then
  while read -r name edit; do
    sed "$edit" "$dir/rtl_trace.txt" > "$dir/rtl_trace_bad_$name.txt"
    if cmp -s "$dir/rtl_trace.txt" "$dir/rtl_trace_bad_$name.txt"; then
      echo "run: the change of $name left the trace as it was"
      FAILED=1
    elif python3 "$HERE/compare_trace.py" --taps $TAPS "$dir/model_trace.json" "$dir/rtl_trace_bad_$name.txt" > "$dir/compare_bad_$name.log" 2>&1; then
      echo "run: the comparison accepted a changed $name"
      FAILED=1
    else
      echo "run: changed $name rejected as expected: $(tail -1 "$dir/compare_bad_$name.log" | sed 's/compare_trace: //')"
    fi
  done <<'EDITS'
p 2000s/ p=\(-\?[0-9]*\)/ p=1\1/
table_index 2000s/ table_index=\([0-9]*\)/ table_index=1\1/
cosine_negative 2000s/ cosine_negative=0/ cosine_negative=x/;2000s/ cosine_negative=1/ cosine_negative=0/;2000s/ cosine_negative=x/ cosine_negative=1/
EDITS
else
  echo "run: $dir/rtl_trace.txt missing, the rejection of a changed trace cannot run"
  FAILED=1
fi

if [ $FAILED -ne 0 ]; then
  echo "run: FAIL"
  exit 1
fi
echo "run: PASS"
