# Functional ECO on the released database
#
# The records of scripts/eco_netlist.py name the cells to add, their
# connections and the endpoints to move onto them. Leaf signals come from the
# nearest buffered copy of their driver's net, clocks from the nearest leaf
# of the clock tree, and resets from the nearest copy of the reset net. Logic
# that the moved endpoints leave unread is removed. The new cells are placed
# beside the logic they join with every other cell locked, and only the nets
# whose pins changed are routed again.
#
# Environment: DEMOD_ECO_RECORDS (the records), DEMOD_ECO_PREFIX (the names
# of the new cells and nets)

set eco_input 5_9_release.odb
source flow/eco_common.tcl
source flow/global_route.tcl
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(DEMOD_ECO_PREFIX)

# Read the records
set cells {}
set drives {}
set inputs {}
set clocks {}
set resets {}
set endpoints {}
proc eco_cell {kind name master} {
  lappend ::cells [list $kind $name $master]
}
proc eco_drive {cell pin net} {
  lappend ::drives [list $cell $pin $net]
}
proc eco_input {cell pin kind args} {
  lappend ::inputs [list $cell $pin $kind $args]
}
proc eco_clock {cell pin siblings} {
  lappend ::clocks [list $cell $pin $siblings]
}
proc eco_reset {cell pin siblings} {
  lappend ::resets [list $cell $pin $siblings]
}
proc eco_endpoint {kind name pin net} {
  lappend ::endpoints [list $kind $name $pin $net]
}
source $::env(DEMOD_ECO_RECORDS)
puts "eco_logic: [llength $cells] cells, [llength $endpoints] endpoints in $::env(DEMOD_ECO_RECORDS)"

# Names as the database keeps them, with bus brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_logic: no instance $name in the database"
  }
  return $inst
}

proc find_port {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [db_name $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "eco_logic: no port $name"
}

proc is_buffer {inst} {
  return [string match "sky130_fd_sc_hd__buf_*" [[$inst getMaster] getName]]
}

proc is_diode {iterm} {
  return [string match "sky130_fd_sc_hd__diode_*" [[[$iterm getInst] getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Driver location of a net: its output pin's cell, or its port
proc net_origin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "eco_logic: net [$net getName] has no driver"
}

# Net of a leaf signal and the copies that buffers make of it
proc signal_copies {kind arguments} {
  set block [ord::get_db_block]
  switch $kind {
    register -
    macro {
      lassign $arguments name pin
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_logic: $name/$pin has no net"
      }
      set root [$iterm getNet]
    }
    port {
      set bterm [find_port [lindex $arguments 0]]
      # An input port feeds its buffer alone, so the copies start behind it
      set root [$bterm getNet]
      set behind {}
      foreach iterm [$root getITerms] {
        if {![is_diode $iterm] && [is_buffer [$iterm getInst]]} {
          lappend behind [[[$iterm getInst] findITerm X] getNet]
        }
      }
      if {[llength $behind] == 0} {
        error "eco_logic: port [lindex $arguments 0] has no input buffer"
      }
      set root [lindex $behind 0]
    }
    default {
      error "eco_logic: leaf kind $kind"
    }
  }
  set copies [list $root]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc nearest_net {nets point} {
  lassign $point x y
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [net_origin $net] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Net on a pin of the siblings, for a clock or a reset
proc sibling_nets {siblings pin} {
  set nets {}
  foreach name $siblings {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [lsearch -exact $nets [$iterm getNet]] < 0} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] == 0} {
    error "eco_logic: no sibling of [lindex $siblings 0] has a $pin net"
  }
  return $nets
}

# Start the incremental global route before any edit
global_route -start_incremental

# Create the cells and their local nets
set new_insts {}
foreach entry $cells {
  lassign $entry kind name master_name
  if {[$block findInst [db_name $name]] ne "NULL"} {
    error "eco_logic: $name is in the database already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_logic: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set new_insts $name $inst
}
set local_nets {}
foreach entry $drives {
  lassign $entry cell pin net_name
  if {[$block findNet $net_name] ne "NULL"} {
    error "eco_logic: net $net_name is in the database already"
  }
  set net [odb::dbNet_create $block $net_name]
  dict set local_nets $net_name $net
  [[dict get $new_insts $cell] findITerm $pin] connect $net
}

# Place each new cell at the mean of what it reads and drives
# Cells that touch the old netlist start there, and the rest settle between
# their neighbours over a few rounds.
set touching {}
set neighbours {}
foreach entry $inputs {
  lassign $entry cell pin kind arguments
  if {$kind eq "local"} {
    set driver [lindex [split [lindex $arguments 0]] 0]
    foreach other $drives {
      if {[lindex $other 2] eq [lindex $arguments 0]} {
        dict lappend neighbours $cell [lindex $other 0]
        dict lappend neighbours [lindex $other 0] $cell
      }
    }
  } else {
    dict lappend touching $cell [net_origin [lindex [signal_copies $kind $arguments] 0]]
  }
}
foreach entry $endpoints {
  lassign $entry kind name pin net_name
  if {$kind eq "register"} {
    set point [inst_center [find_inst $name]]
  } else {
    set point [net_origin [[find_port $name] getNet]]
  }
  foreach other $drives {
    if {[lindex $other 2] eq $net_name} {
      dict lappend touching [lindex $other 0] $point
    }
  }
}
set sum_x 0
set sum_y 0
set count 0
dict for {cell points} $touching {
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set anchor {}
foreach name [dict keys $new_insts] {
  dict set anchor $name $middle
}
for {set round 0} {$round < 20} {incr round} {
  foreach name [dict keys $new_insts] {
    set points {}
    if {[dict exists $touching $name]} {
      set points [dict get $touching $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $anchor $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set anchor $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Connect the inputs, each to the nearest copy of its signal
set touched_nets {}
foreach entry $inputs {
  lassign $entry cell pin kind arguments
  if {$kind eq "local"} {
    set net [dict get $local_nets [lindex $arguments 0]]
  } else {
    set net [nearest_net [signal_copies $kind $arguments] [dict get $anchor $cell]]
    dict set touched_nets [$net getName] $net
  }
  [[dict get $new_insts $cell] findITerm $pin] connect $net
}

# Connect the clocks to the nearest leaf, and the resets to the nearest copy
foreach entry $clocks {
  lassign $entry cell pin siblings
  set net [nearest_net [sibling_nets $siblings $pin] [dict get $anchor $cell]]
  [[dict get $new_insts $cell] findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
  puts "eco_logic: $cell clocked from [$net getName]"
}
foreach entry $resets {
  lassign $entry cell pin siblings
  set net [nearest_net [sibling_nets $siblings $pin] [dict get $anchor $cell]]
  [[dict get $new_insts $cell] findITerm $pin] connect $net
  dict set touched_nets [$net getName] $net
}

# Move the endpoints onto the new logic
set released {}
foreach entry $endpoints {
  lassign $entry kind name pin net_name
  if {$kind eq "register"} {
    set iterm [[find_inst $name] findITerm $pin]
  } else {
    # The port keeps its output buffer, whose input moves
    set iterm ""
    foreach candidate [[[find_port $name] getNet] getITerms] {
      if {[$candidate isOutputSignal] && [is_buffer [$candidate getInst]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      error "eco_logic: port $name has no output buffer"
    }
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $local_nets $net_name]
  lappend released $old_net
  dict set touched_nets [$old_net getName] $old_net
  puts "eco_logic: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old_net getName] to $net_name"
}

# Remove the logic that nothing reads any more
# A net counts as unread when only diodes are left on it. Registers, macros
# and cells that must not be touched stay.
set removed {}
set work $released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set read 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![is_diode $iterm]} {
      set read 1
    }
  }
  if {$read || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch]} {
    continue
  }
  set outputs_read 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set outputs_read 1
    }
  }
  if {$outputs_read} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {[$iterm isInputSignal] && $input_net ne "NULL"} {
      lappend work $input_net
      dict set touched_nets [$input_net getName] $input_net
    }
  }
  foreach iterm [$net getITerms] {
    if {[is_diode $iterm]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}
puts "eco_logic: [llength $removed] cells removed: $removed"

# Make room beside each new cell
# Fill within the window of an anchor is taken out. The finish step fills
# the rows again.
set window [expr {int($::env(DEMOD_ECO_FILL_WINDOW) * $dbu)}]
set fillers 0
foreach inst [$block getInsts] {
  if {![string match "FILLER_*" [$inst getName]] && ![string match "*__fill_*" [[$inst getMaster] getName]]} {
    continue
  }
  lassign [inst_center $inst] x y
  foreach point [dict values $anchor] {
    if {abs($x - [lindex $point 0]) <= $window && abs($y - [lindex $point 1]) <= $window} {
      odb::dbInst_destroy $inst
      incr fillers
      break
    }
  }
}
puts "eco_logic: $fillers fill cells taken out"

# Place the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $anchor $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
dict for {name inst} $new_insts {
  lassign [dict get $anchor $name] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco_logic: new cells placed at most %.1f um from their anchors" [expr {double($moved) / $dbu}]]

# Supplies of the new cells
global_connect

# Timing of the change, with placement estimates on the changed nets
foreach entry $drives {
  dict set touched_nets [lindex $entry 2] [dict get $local_nets [lindex $entry 2]]
}
estimate_parasitics -placement
set ends {}
dict for {name inst} $new_insts {
  if {[[$inst getMaster] isSequential]} {
    lappend ends [$inst findITerm D]
  }
}
foreach entry $endpoints {
  lassign $entry kind name pin net_name
  if {$kind eq "register"} {
    lappend ends [[find_inst $name] findITerm $pin]
  }
}
foreach iterm $ends {
  set pin [get_pins [$iterm getName]]
  puts "eco_logic: slack at [$iterm getName]: setup [get_property $pin slack_max] ns, hold [get_property $pin slack_min] ns"
}

# Route the changed nets again
foreach net [dict values $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_logic: [dict size $new_insts] cells added, [llength $removed] removed, [dict size $touched_nets] nets to route"

# Record the change for the run record and the frozen check
set file [open $::env(RESULTS_DIR)/5_4_eco_logic_change.txt w]
puts $file "added [lsort [dict keys $new_insts]]"
puts $file "removed [lsort $removed]"
puts $file "rerouted [lsort [dict keys $touched_nets]]"
close $file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb

# Route in sessions of their own, clearing around a pin without access point
# (eco_route in flow/eco_common.tcl)
set pin_file $::env(RESULTS_DIR)/5_4_eco_access_pin.txt
for {set try 1} {1} {incr try} {
  file delete -force $pin_file
  if {![catch {eco_session flow/eco_antenna.tcl ECO_STEP=route ECO_INPUT=5_4_eco_edited.odb \
                ECO_OUTPUT=5_4_eco_routed.odb} message]} {
    break
  }
  if {![file exists $pin_file] || $try >= $::env(DEMOD_ECO_ACCESS_TRIES)} {
    error "eco_logic: routing failed on try $try: $message"
  }
  set file [open $pin_file]
  set pin [string trim [read $file]]
  close $file
  puts "eco_logic: router try $try stopped with DRT-1231 on $pin"
  eco_clear_around $pin
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
}

# Antenna rounds on the new wires (flow/eco_logic_antenna.tcl)
set current 5_4_eco_routed.odb
for {set round 1} {$round <= $::env(DEMOD_ANTENNA_ROUNDS)} {incr round} {
  set output 5_4_eco_antenna_$round.odb
  eco_session flow/eco_logic_antenna.tcl ECO_INPUT=$current ECO_OUTPUT=$output ECO_ROUND=$round \
    ECO_COUNT=$::env(RESULTS_DIR)/5_4_eco_count.txt
  set current $output
  set file [open $::env(RESULTS_DIR)/5_4_eco_count.txt]
  set count [string trim [read $file]]
  close $file
  puts "eco_logic: antenna round $round started with $count nets"
  if {$count == 0} {
    break
  }
}

# Fill, supplies, the last reports and 5_route.odb
eco_session flow/eco_antenna.tcl ECO_STEP=finish ECO_INPUT=$current ECO_OUTPUT=5_route.odb
