#!/bin/bash
# Show that the loop-latency assertions fire on broken copies of the RTL
set -uo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/equalizer
OUT=$ROOT/build/rtl-eq/broken
FAILED=0

command -v verilator > /dev/null || { echo "broken: verilator not found"; exit 1; }
command -v python3 > /dev/null || { echo "broken: python3 not found"; exit 1; }
mkdir -p "$OUT"

# Variant name, file, text to replace, replacement, assertion expected to fire
VARIANTS=$(cat <<'LIST'
update_at_cycle_eight|ffe.sv|assign update_write[k] = update_armed[k] & update_allowed|assign update_write[k] = update_arm & update_allowed|update_in_cycle_nine
regressor_one_pair_late|ffe.sv|regressor_late ? line_i[k+6] : line_i[k+4]|regressor_late ? line_i[k+4] : line_i[k+2]|regressor_matches_product
tap_read_a_cycle_early|tap_slice.sv|    .multiplicand_a (tap_i),\n    .one_b          (x_q_one),|    .multiplicand_a (early_tap_i),\n    .one_b          (x_q_one),|first_product_reads_update_i
LIST
)

while IFS='|' read -r name file old new label; do
  dir="$OUT/$name"
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$ROOT"/rtl/*.sv "$dir/rtl/"

  # Break one line of the copy and refuse a replacement that matched nothing
  python3 - "$dir/rtl/$file" "$old" "$new" "$name" <<'PY' || { echo "broken: $name: edit did not apply"; FAILED=1; continue; }
import sys
path, old, new, name = sys.argv[1:5]
old = old.encode().decode("unicode_escape")
new = new.encode().decode("unicode_escape")
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
text = text.replace(old, new)
if name == "tap_read_a_cycle_early":
    # Register the tap ahead of the product, as a product stage that reads taps in cycle 1 would
    text = text.replace("  // Multiply the encoded samples with the live tap registers",
                        "  logic [15:0] early_tap_i;\n\n  always_ff @(posedge clk) begin\n    early_tap_i <= tap_i;\n  end\n\n  // Multiply the encoded samples with the live tap registers")
open(path, "w").write(text)
PY
  sed "s#^rtl/#$dir/rtl/#" "$HERE/rtl_files.f" > "$dir/files.f"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module equalizer_tb -Mdir "$dir/obj" \
    -f "$dir/files.f" "$HERE/sky130_fd_sc_hd__sdlclkp_2.v" "$HERE/equalizer_tb.sv" > "$dir/build.log" 2>&1 \
    || { echo "broken: $name: build failed, see $dir/build.log"; FAILED=1; continue; }
  "$dir/obj/Vequalizer_tb" +seed=1 +rate=0 +cycles=4000 > "$dir/sim.log" 2>&1
  if grep -q "Assertion failed in .*$label" "$dir/sim.log"; then
    echo "broken: $name: $label fired: $(grep -m1 'Assertion failed' "$dir/sim.log")"
  else
    echo "broken: $name: $label did not fire, see $dir/sim.log"
    FAILED=1
  fi
done <<< "$VARIANTS"

if [ $FAILED -ne 0 ]; then
  echo "broken: FAIL"
  exit 1
fi
echo "broken: PASS, every assertion fired on its broken variant"
