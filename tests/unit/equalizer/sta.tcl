# Equalizer stage timing

set out $::env(OUT)

# Buffer the high-fanout nets first when running in OpenROAD, as the block flow
# does after floorplan; plain OpenSTA times the netlist as synthesis left it.
set repair [expr {[info exists ::env(REPAIR)] && $::env(REPAIR)}]
if {$repair} {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
}
read_liberty $::env(LIBERTY)
read_verilog $out/equalizer.v
link_design equalizer
read_sdc $out/equalizer.sdc
if {$repair} {
  repair_design -pre_placement -buffer_gain 4.0
}

# Register groups by the cycle whose logic ends in them
set stages {
  {1 "booth encoding" {*x_i_one* *x_i_two* *x_i_neg* *x_q_one* *x_q_two* *x_q_neg*}}
  {2 "tap products" {*product_i* *product_q*}}
  {3 "adder tree" {*tree_i* *tree_q*}}
  {4 "FFE output" {*u_ffe?y_i* *u_ffe?y_q*}}
  {4 "symbol phase" {*table_index* *u_rotator?sine_negative* *u_rotator?cosine_negative*}}
  {5 "table, rotation rows" {*rotation_stage* *stage_cosine* *stage_sine*}}
  {6 "rotation" {*z_i* *z_q* *back_cosine* *back_sine*}}
  {7 "rotate-back rows" {*back_stage*}}
  {7 "slicer, error squares" {*folded* *u_slicer?phase_error* *square_stage*}}
  {8 "rotate-back, mu, u copies" {*update_i_copy* *update_q_copy*}}
  {8 "error squares, loop gains" {*square_sum* *gain_p* *gain_i*}}
  {8 "regressor, update arming" {*regressor_* *triple_* *update_armed*}}
  {8 "demapper table" {*u_demapper*slope* *u_demapper*constant* *stage_folded* *stage_triple* *stage_enable*}}
  {9 "demapper metrics" {*metric_data* *metric_valid*}}
  {9 "tap update" {*accumulator_i* *accumulator_q*}}
  {9 "phase loop" {*theta* *frequency* *return_sum*}}
  {9 "error power" {*u_power?power*}}
  {0 "delay line" {*line_i* *line_q*}}
  {0 "control" {*stage* *fill_left* *load_age* *slot_*}}
}

set flops {}
foreach cell [all_registers -cells] {
  lappend flops [get_full_name $cell]
}
puts "sta: [llength $flops] registers"
set claimed {}

foreach stage $stages {
  lassign $stage cycle name patterns
  set pins {}
  foreach full $flops {
    if {[dict exists $claimed $full]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $full]} {
        dict set claimed $full $cycle
        lappend pins [get_pins $full/D]
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "stage $cycle $name matched no register"
  }
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "sta: cycle %s %-28s %5d D pins  arrival %6.2f ns  slack %6.2f ns  %s -> %s" $cycle $name [llength $pins] $arrival $slack $start $end]
}

# Report whatever the groups above left out
set rest {}
foreach full $flops {
  if {![dict exists $claimed $full]} {
    lappend rest $full
  }
}
puts "sta: [llength $rest] registers outside the stage groups"
foreach name [lrange $rest 0 20] {
  puts "sta:   $name"
}

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2
report_tns
report_wns
