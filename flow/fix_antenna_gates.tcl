# Antenna repair by gate size
#
# A pin whose net still breaks the antenna rule after the diode rounds gets
# the next size of its cell with enough gate area on that pin. The diodes of
# the rounds land beside the pin but the router reaches them on a higher
# layer, so they leave a long met1 run at the gate unprotected (seen on a
# tap slice's product net in the fix stage of run clean-94b2ef6). A larger
# gate lowers that run's ratio by the ratio of the gate areas.
#
# ECO_INPUT and ECO_OUTPUT are databases in RESULTS_DIR.

set eco_input $::env(ECO_INPUT)
source flow/eco_common.tcl
set report $::env(REPORTS_DIR)/5_5_fix_antenna_gates.log

# Collect the violating pins with their worst ratio over the limit
check_antennas -report_file $report
set pins {}
set pin_name ""
set partial 0.0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: } $line]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
  } elseif {[regexp {(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind value]} {
    set partial $value
  } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin_name ne ""} {
    set factor [expr {$partial / max($required, 1e-6)}]
    if {![dict exists $pins $pin_name] || [dict get $pins $pin_name] < $factor} {
      dict set pins $pin_name $factor
    }
  }
}
close $file
puts "fix_antenna_gates: [dict size $pins] pins over the limit"

# Gate areas of the cells' pins, from the cell LEF, since odb gives the
# antenna model's gate area only through an output argument
set gate_areas {}
set file [open $::env(SC_LEF)]
set macro ""
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> value] && $macro ne "" && $pin ne ""} {
    dict set gate_areas $macro/$pin $value
  }
}
close $file

proc gate_area {master pin_name} {
  set key [$master getName]/$pin_name
  if {![dict exists $::gate_areas $key]} {
    return 0.0
  }
  return [dict get $::gate_areas $key]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each cell for the smallest larger size that brings its pin under the
# limit with a 10% margin
set db [ord::get_db]
set swapped {}
dict for {pin_name factor} $pins {
  set slash [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set pin [string range $pin_name [expr {$slash + 1}] end]
  if {$inst eq "NULL"} {
    error "fix_antenna_gates: no instance for $pin_name"
  }
  set master [$inst getMaster]
  # Clock tree cells are do-not-touch, and swapMaster refuses them (ODB-0368)
  if {[$inst isDoNotTouch]} {
    puts "fix_antenna_gates: $pin_name ([$master getName]) is do-not-touch, left"
    continue
  }
  set area [gate_area $master $pin]
  if {$area <= 0.0 || ![regexp {^(.*_)(\d+)$} [$master getName] -> base size]} {
    puts "fix_antenna_gates: $pin_name ([$master getName]) has no larger size, left"
    continue
  }
  set choice ""
  foreach lib [$db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {[regexp "^${base}(\\d+)\$" $name -> other_size] && $other_size > $size && ![dont_use $name]
          && [gate_area $other $pin] >= 1.1 * $factor * $area
          && ($choice eq "" || $other_size < [lindex $choice 0])} {
        set choice [list $other_size $other]
      }
    }
  }
  if {$choice eq ""} {
    puts "fix_antenna_gates: $pin_name ([$master getName]) needs [format %.2f $factor] times its gate area, no size has it"
    continue
  }
  set new_master [lindex $choice 1]
  puts "fix_antenna_gates: $pin_name [$master getName] to [$new_master getName],\
    gate area [format %.4f $area] to [format %.4f [gate_area $new_master $pin]] um2 for [format %.2f $factor] times the limit"
  $inst swapMaster $new_master
  lappend swapped $inst
}

# Legalise the new sizes with every other cell locked, then route their nets again
if {[llength $swapped]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  source flow/global_route.tcl
  global_route -start_incremental
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  eco_route
}
puts "fix_antenna_gates: [llength [eco_antenna_nets $report]] nets over the limit after [llength $swapped] swaps"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
