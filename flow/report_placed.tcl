# Placed timing reports

set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set corner slow

# Worst slack of each clock
set lines {}
foreach clock {core_clk rx_fclk hclk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -scenes $corner] 0]
  set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  lappend lines [format "%-10s setup WNS %s ns" $clock $slack]
}
lappend lines [format "total setup TNS %.3f ns over both corners" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
foreach line $lines {
  puts "report_placed: $line"
}

# Worst loop-stage paths into the cycle-8 and cycle-9 registers
set cycle8 [get_pins -quiet {u_equalizer.u_ffe.g_tap*.u_slice.update_?_copy*/D}]
set cycle9 [concat \
  [get_pins -quiet {u_equalizer.u_ffe.g_tap*.u_slice.u_lms.accumulator_*/D}] \
  [get_pins -quiet {u_equalizer.u_rotator.theta*/D u_equalizer.u_rotator.frequency*/D}]]
if {![llength $cycle8] || ![llength $cycle9]} {
  utl::error FLW 950 "report_placed: loop-stage registers not found ([llength $cycle8] cycle-8 and [llength $cycle9] cycle-9 pins)"
}
set stream [open $report w]
puts $stream "Placed timing at the $corner corner, ideal clocks"
puts $stream [join $lines "\n"]
close $stream
report_checks -to $cycle8 -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -to $cycle9 -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
foreach {stage pins} [list 8 $cycle8 9 $cycle9] {
  set path [lindex [find_timing_paths -to $pins -path_delay max -scenes $corner] 0]
  puts [format "report_placed: worst path into the cycle-%d registers %s, slack %.3f ns" \
    $stage [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
puts "report_placed: written to $report"
