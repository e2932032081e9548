# Equalizer trial synthesis

set root $::env(ROOT)
set out $::env(OUT)
set taps $::env(TAPS)
set liberty $::env(LIBERTY)
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Read the sources with the kit cells as black boxes
yosys read_liberty -lib $liberty
yosys read_slang -f $root/tests/unit/equalizer/rtl_files.f --top equalizer -G TAPS=$taps
yosys hierarchy -check -top equalizer

# Drop the assertions and the monitors that only feed them
yosys chformal -remove
yosys synth -top equalizer -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys synth -top equalizer -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys rename -wire
yosys opt -purge

# Map full adders to kit cells only when asked, as the block flow does by default
if {$::env(ADDERS) == "extract"} {
  yosys extract_fa
  yosys techmap -map $::env(FLOW_HOME)/platforms/sky130hd/cells_adders_hd.v
  yosys techmap
  yosys opt -fast -purge
}

# Map the flops
yosys dfflibmap -liberty $liberty {*}$dont_use_args
yosys opt
yosys setundef -zero

# Map with the block flow's speed script
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $liberty {*}$dont_use_args -constr $out/abc.constr
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# Report and write the netlist
yosys tee -o $out/synth_stat.txt stat -liberty $liberty
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec $out/equalizer.v
