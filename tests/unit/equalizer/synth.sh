#!/bin/bash
# Trial synthesis and stage timing of the equalizer
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/equalizer
TAPS=${TAPS:-12}
LIBERTY=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# FLOW=orfs runs the block flow's synthesis with every adder wrapped in its own
# module. FLOW=yosys runs synth.tcl, a flat Yosys script in which ABC is free to
# turn the adders into ripple chains. ADDERS=extract maps full adders to kit
# cells before ABC, as the block flow does for sky130hd by default.
FLOW=${FLOW:-orfs}
ADDERS=${ADDERS:-extract}
case $FLOW in
  orfs) OUT=$ROOT/build/rtl-eq/synth-taps$TAPS-orfs-$ADDERS ;;
  yosys) OUT=$ROOT/build/rtl-eq/synth-taps$TAPS-yosys-$ADDERS ;;
  *) echo "synth: FLOW must be orfs or yosys"; exit 1 ;;
esac
case $ADDERS in
  plain|extract) ;;
  *) echo "synth: ADDERS must be plain or extract"; exit 1 ;;
esac
export ROOT TAPS OUT LIBERTY ADDERS

for tool in yosys openroad; do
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
set_max_fanout 16 [current_design]
SDC

echo "synth: TAPS=$TAPS, flow $FLOW, adders $ADDERS, output in $OUT"
if [ $FLOW = orfs ]; then
  EQ_ROOT=$ROOT EQ_TAPS=$TAPS EQ_OUT=$OUT EQ_ADDERS=$ADDERS make -C "$FLOW_HOME" DESIGN_CONFIG="$HERE/orfs_config.mk" WORK_HOME="$OUT" synth > "$OUT/make.log" 2>&1 \
    || { tail -20 "$OUT/make.log"; echo "synth: block flow synthesis failed"; exit 1; }
  cp "$OUT/results/sky130hd/equalizer/base/1_2_yosys.v" "$OUT/equalizer.v"
  cp "$OUT/reports/sky130hd/equalizer/base/synth_stat.txt" "$OUT/synth_stat.txt"
  grep -E "^ +[0-9]+ +[0-9.E+]+ +equalizer$|Chip area for top module" "$OUT/synth_stat.txt" | sed 's/^ */synth: /'
else
  printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > "$OUT/abc.constr"
  yosys -c "$HERE/synth.tcl" > "$OUT/yosys.log" 2>&1 || { tail -20 "$OUT/yosys.log"; echo "synth: yosys failed"; exit 1; }
  grep -E "Chip area|cells$" "$OUT/synth_stat.txt" | head -3 | sed 's/^ */synth: /'
fi

# Buffer high fanout as the flow does before placement, then time each stage
echo "synth: stage timing, log in $OUT/sta.log"
REPAIR=1 openroad -no_splash -threads 1 -exit "$HERE/sta.tcl" > "$OUT/sta.log" 2>&1 || { tail -20 "$OUT/sta.log"; echo "synth: timing failed"; exit 1; }
grep "^sta:" "$OUT/sta.log"
grep -E "^(tns|wns)" "$OUT/sta.log" | sed 's/^/synth: /'
