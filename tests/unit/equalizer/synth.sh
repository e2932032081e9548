#!/bin/bash
# Trial synthesis and stage timing of the equalizer
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
TAPS=${TAPS:-12}
# Give ABC the logic budget of a stage, not the period: it relaxes every cone up
# to its target, which would leave nothing for clock-to-Q, setup, skew and derate.
ABC_DELAY=${ABC_DELAY:-10000}
OUT=$ROOT/build/rtl-eq/synth-taps$TAPS-abc$ABC_DELAY
LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ROOT TAPS OUT LIBERTY ABC_DELAY

for tool in yosys sta; do
  command -v $tool > /dev/null || { echo "synth: $tool not found"; exit 1; }
done
[ -f "$LIBERTY" ] || { echo "synth: $LIBERTY not found"; exit 1; }
[ -d "$FLOW_HOME/platforms/sky130hd" ] || { echo "synth: FLOW_HOME has no sky130hd platform"; exit 1; }
mkdir -p "$OUT"

# Constraints for a register-to-register look at the slow corner
cat > "$OUT/equalizer.sdc" <<SDC
create_clock -name core_clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_timing_derate -late 1.05
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 \$inputs
set_input_delay 2.0 -clock core_clk \$inputs
set_output_delay 2.0 -clock core_clk [all_outputs]
set_load 0.02 [all_outputs]
set_false_path -from [get_ports rst_n]
SDC
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > "$OUT/abc.constr"

echo "synth: TAPS=$TAPS, ABC delay target $ABC_DELAY ps, yosys log in $OUT/yosys.log"
yosys -c "$ROOT/tests/unit/equalizer/synth.tcl" > "$OUT/yosys.log" 2>&1 || { tail -20 "$OUT/yosys.log"; echo "synth: yosys failed"; exit 1; }
grep -E "Chip area|cells$" "$OUT/synth_stat.txt" | head -3 | sed 's/^/synth: /'

echo "synth: stage timing, log in $OUT/sta.log"
sta -no_splash -exit "$ROOT/tests/unit/equalizer/sta.tcl" > "$OUT/sta.log" 2>&1 || { tail -20 "$OUT/sta.log"; echo "synth: sta failed"; exit 1; }
grep "^sta:" "$OUT/sta.log"
grep -E "^(tns|wns)" "$OUT/sta.log" | sed 's/^/synth: /'
