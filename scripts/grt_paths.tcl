# Setup paths and update error nets at global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing

# Worst paths of core_clk by startpoint group
set paths [find_timing_paths -path_group core_clk -path_delay max -group_path_count 2000 -endpoint_path_count 1 -scenes slow]
puts "grt_paths: [llength $paths] worst core_clk endpoints read at the slow corner"
set starts {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  regsub {\[[0-9]+\].*$} $start {} group
  regsub {\$_.*$} $group {} group
  if {![dict exists $starts $group]} {
    dict set starts $group [list [get_property $path slack] 0]
  }
  dict set starts $group [list [lindex [dict get $starts $group] 0] [expr {[lindex [dict get $starts $group] 1] + 1}]]
}
set rows {}
dict for {group value} $starts {
  lappend rows [list [lindex $value 0] [lindex $value 1] $group]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 14] {
  puts [format "grt_paths: worst %7.3f ns  endpoints %5d  from %s" {*}$row]
}

# Paths that start at an update error copy or at the rotator's u
foreach pattern {u_equalizer.u_ffe.g_tap*.u_slice.update_?_copy*/CLK u_equalizer.u_rotator.*/CLK} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    puts "grt_paths: no pins match $pattern"
    continue
  }
  set path [lindex [find_timing_paths -from $pins -path_delay max -scenes slow] 0]
  puts [format "grt_paths: worst path from %s: %.3f ns to %s" $pattern [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
set copies [get_pins -quiet u_equalizer.u_ffe.g_tap*.u_slice.update_?_copy*/D]
set path [lindex [find_timing_paths -to $copies -path_delay max -scenes slow] 0]
puts [format "grt_paths: worst path into the copies: %.3f ns from %s" [get_property $path slack] \
  [get_full_name [get_property $path startpoint]]]

# Span of the nets into the copies and out of them, width plus height of
# their pins' box
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
set block [ord::get_db_block]
set spans {into 0.0 out 0.0}
foreach inst [$block getInsts] {
  if {![string match {*update_?_copy*} [$inst getName]]} {
    continue
  }
  foreach {pin kind} {D into Q out} {
    set span [net_span [[$inst findITerm $pin] getNet]]
    dict set spans $kind [expr {max([dict get $spans $kind], $span)}]
  }
}
puts [format "grt_paths: widest net into a copy %.0f um, out of a copy %.0f um (width plus height)" \
  [dict get $spans into] [dict get $spans out]]
report_checks -path_delay max -group_path_count 1 -scenes slow -fields {slew cap fanout} -digits 3
