# The fix stage's edit session (flow/fix.tcl): on the ECO's final database,
# extracted again, mend the slew of every net over DEMOD_ECO_SLEW_TARGET at
# the slow corner, repair setup by sizing and pin swaps, then legalise and
# route what changed
#
# The ECO's slew step runs before its antenna rounds, whose diodes load the
# nets again: on the final database of flow-75b02af, 27 pins read over
# 1.0 ns with sign-off's parasitics, 17 of them diode pins and register
# inputs at 1.03 ns on nets that the slew step had left under 0.9 ns, and two
# nets of o211ai_4 drivers at 1.06 and 1.17 ns, which the strongest cell of
# their function did not mend and whose far loads the slew step had put
# behind a buffer, leaving the driver with the long wire to it. Here a
# driver that the strongest cell of its function does not mend gets a buffer
# beside it that takes all its loads.
#
# Environment: ECO_INPUT, ECO_OUTPUT (databases in RESULTS_DIR)

foreach name {ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "eco_fix: $name is not set"
  }
}
set eco_input $::env(ECO_INPUT)
source flow/eco_common.tcl
source flow/eco_cells.tcl
remove_fillers
set tag fix

# Wires of the input, extracted in a session of their own at the slow corner;
# the placement estimate under them serves the nets that this session edits
set spef $::env(RESULTS_DIR)/5_5_fix_slow.spef
exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/$::env(ECO_INPUT) ECO_EXTRACT_SPEF=$spef \
  ECO_EXTRACT_RULES=$::env(DEMOD_ECO_RCX_SLOW) \
  openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $spef
proc setup_ns {} {
  return [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
}
puts "fix: worst setup [setup_ns] ns on extracted wires (slow corner)"

# Incremental global routing starts before any edit, so that new nets get guides
source flow/global_route.tcl
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [eco_cell_state $inst]
}

# 1a. Clock-pin slew. A clock leaf on a clkinv_16 or clkbuf_16 whose
# registers see more than DEMOD_FIX_CLOCK_SLEW at the slow corner is split
# (clock gates do not count, as sign-off's bar holds register clock pins).
# Its sinks are cut into groups, each within DEMOD_FIX_CLOCK_RADIUS of its
# first sink along the longer side of their box. The driver keeps the group
# nearest it, and a copy of it on the same input net takes each other group.
# Moving the driver to a far group instead put a 1 mm wire on the parent net
# on flow-95170cc, whose other leaf then read 159 ps. Sign-off's bar is 150 ps at the typical
# corner. On the final database of clean-82f2748 the two leaves over it
# (163 ps and 154 ps, ten pins) read 0.277 ns and 0.269 ns at the slow
# corner, where the worst leaf under it read 0.232 ns. A split into halves,
# with the copy at the centroid of its half and the driver left in place,
# still left six pins over the bar on the final database of clean-94b2ef6,
# where one leaf's eight registers spread over 700 um.
set clock_target $::env(DEMOD_FIX_CLOCK_SLEW)
set radius [expr {round($::env(DEMOD_FIX_CLOCK_RADIUS) * [$block getDbUnitsPerMicron])}]
set split_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clk(inv|buf)_16$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    set sink_master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![string match *dlclkp* $sink_master]} {
      lappend sinks $iterm
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  if {$worst > $clock_target && [llength $sinks] > 1} {
    lappend split_drivers [list [$driver getInst] $sinks $worst $driver]
  }
}
puts "fix: [llength $split_drivers] clock leaves with register clock pins over $clock_target ns at the slow corner"
proc centroid {points} {
  set count [llength $points]
  set x [expr {round([tcl::mathfunc::double [expr [join [lmap point $points {lindex $point 0}] +]]] / $count)}]
  set y [expr {round([tcl::mathfunc::double [expr [join [lmap point $points {lindex $point 1}] +]]] / $count)}]
  return [list $x $y]
}
set split_cells {}
foreach entry $split_drivers {
  lassign $entry inst sinks worst entry_driver
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]

  # Group the sinks along the longer side
  set groups {}
  set rest [lsort -integer -index $axis $points]
  while {[llength $rest]} {
    lassign [lindex $rest 0] seed_x seed_y
    set group {}
    set others {}
    foreach point $rest {
      if {abs([lindex $point 0] - $seed_x) + abs([lindex $point 1] - $seed_y) <= $radius} {
        lappend group $point
      } else {
        lappend others $point
      }
    }
    lappend groups $group
    set rest $others
  }

  # Drop the leaf's antenna diodes, which sat at the old wires of every
  # group; the antenna rounds add what the new wires need
  set net [[$entry_driver getNet] getName]
  set net [$block findNet $net]
  foreach iterm [$net getITerms] {
    if {[string match "sky130_fd_sc_hd__diode_*" [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }

  # Keep the group nearest the driver on it, and give every other group a
  # copy at its centroid, or at most DEMOD_FIX_CLOCK_REACH from the parent
  # driver towards it, so that the parent net does not take the long wires
  lassign [$inst getLocation] driver_x driver_y
  set nearest 0
  set best -1
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set input_net [[$inst findITerm A] getNet]
  lassign [[$input_net getFirstOutput] getAvgXY] found parent_x parent_y
  set reach [expr {round($::env(DEMOD_FIX_CLOCK_REACH) * [$block getDbUnitsPerMicron])}]
  set index 0
  set group_index 0
  foreach group $groups {
    if {$group_index == $nearest} {
      incr group_index
      continue
    }
    incr group_index
    lassign [centroid $group] x y
    set distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    if {$distance > $reach} {
      set x [expr {$parent_x + round(($x - $parent_x) * double($reach) / $distance)}]
      set y [expr {$parent_y + round(($y - $parent_y) * double($reach) / $distance)}]
    }
    set copy_name [$inst getName]_fix_split[expr {$index ? "_$index" : ""}]
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $input_net
    set copy_net [odb::dbNet_create $block ${copy_name}_clock]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend split_cells $copy
  }
  lappend split_cells $inst
  puts [format "fix: clock leaf of %s at %.3f ns, %d sinks in %d groups, %d copies" [$inst getName] $worst \
    [llength $sinks] [llength $groups] $index]
}
if {[llength $split_cells]} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  puts "fix: [llength $split_cells] clock leaves split, extraction read again, worst setup [setup_ns] ns, hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns"
}

# 1b. Capacitance at macro outputs. Sign-off read 60.62 fF on an SRAM's
# dout0 pin (limit 27.56 fF) on the final database of clean-82f2748; the
# macro can't be sized, so such a net gets a driver buffer in step 2.
set macro_over {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
foreach line [split $capacitance_report "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      lappend macro_over [[$iterm getNet] getName]
      puts "fix: $pin_name over its capacitance limit, a buffer goes beside it"
    }
  }
}

# 1. Slew, first by sizing. A driver that its strongest cell does not mend
# is put on a list for a buffer in step 2.
set target $::env(DEMOD_ECO_SLEW_TARGET)
set dbu [$block getDbUnitsPerMicron]
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set slew [net_slew $net]
  if {$slew > $target} {
    lappend over [list $net $driver $slew]
  }
}
puts "fix: [llength $over] nets over $target ns of slew at the slow corner"
set left 0
set sized 0
set clock_repeat {}
set to_buffer $macro_over
set pending [lsort -real -decreasing -index 2 $over]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net driver slew
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  if {[$net getSigType] eq "CLOCK" && [regexp {__clk(inv|buf)_16$} $old]} {
    lappend clock_repeat [list $net $inst $slew]
    continue
  }
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    puts [format "fix: slew %.3f ns on %s, driven by %s (%s), which stays" $slew [$net getName] [$inst getName] $old]
    incr left
    continue
  }
  set now $slew
  foreach candidate [stronger_cells $old] {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$candidate] 0]
    incr sized
    set now [net_slew $net]
    if {$now <= $target} {
      break
    }
  }
  set new [[$inst getMaster] getName]
  puts [format "fix: slew %.3f ns on %s: %s from %s to %s, now %.3f ns" $slew [$net getName] [$inst getName] $old $new $now]
  if {$now > $target} {
    lappend to_buffer [$net getName]
  }

  # Check the nets into a stronger cell, whose larger pins load them more.
  # In flow-433874e a nor2_8 in place of a nor2_4 put its input net at
  # 1.004 ns, over sign-off's limit of 1 ns, and no step read that net again.
  if {$new ne $old} {
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]
          || [$input getSigType] ni {SIGNAL CLOCK} || [dict exists $seen [$input getName]]} {
        continue
      }
      set input_driver [$input getFirstOutput]
      if {$input_driver eq "NULL"} {
        continue
      }
      set input_slew [net_slew $input]
      if {$input_slew > $target} {
        puts [format "fix: %s into %s at %.3f ns after the new size" [$input getName] [$inst getName] $input_slew]
        lappend pending [list $input $input_driver $input_slew]
      }
    }
  }
}

# A cell replaced from Tcl leaves its nets pending in the parasitics
# estimator, and the next command that edits under the estimator's
# incremental update (insert_buffer, repair_timing) then stops with
# EST-0104, inconsistent parasitics state: flow-5ad3ab8 stopped so at its
# first buffer, and a scratch session that replaced one cell and then
# inserted one buffer, with no other edit, stopped the same way. Sizing
# changes no connection, so the estimate and the extraction are read again,
# which empties that list and leaves every net on extracted wires.
if {$sized} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  puts "fix: $sized cells replaced, extraction read again, worst setup [setup_ns] ns"
}

# 1c. A clock net of the tree over the slew target gets a repeater halfway
# between its driver and the centroid of its loads, which takes every load.
# On clean-94b2ef6 the decoder port's data gate drove its two leaf
# inverters over 1.5 mm from one clkinv_16, at 1.24 ns.
set repeaters 0
foreach entry $clock_repeat {
  lassign $entry net inst slew
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set loads {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
      lappend loads $iterm
    }
  }
  lassign [centroid $points] load_x load_y
  set name [$inst getName]_fix_repeat
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(DEMOD_FIX_CLOCK_REPEATER)] $name]
  $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $repeater setPlacementStatus PLACED
  set repeater_net [odb::dbNet_create $block ${name}_clock]
  $repeater_net setSigType CLOCK

  # The tree's cells and nets are dont_touch, which forbids the new
  # connections, so the mark is lifted around them
  set marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $loads {
    set load [$iterm getInst]
    set load_marked [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $repeater_net
    $load setDoNotTouch $load_marked
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $repeater_net
  $net setDoNotTouch $marked
  $repeater_net setDoNotTouch $marked
  $repeater setDoNotTouch [$inst isDoNotTouch]
  lappend split_cells $repeater
  incr repeaters
  puts [format "fix: slew %.3f ns on %s, driven by %s, %d loads behind %s halfway to them" $slew [$net getName] \
    [$inst getName] [llength $loads] $name]
}
if {$repeaters} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  puts "fix: $repeaters clock repeaters, extraction read again, worst setup [setup_ns] ns"
}

# 2. Slew, by a buffer beside each driver on the list, which takes every
# load, so that the driver sees only the short wire to it. insert_buffer is
# given the net and no load pins, so that it puts the buffer after the
# driver: in flow-5ad3ab8's fix stage, given a net's twelve input pins as
# load pins, it moved the eleven antenna diodes behind the buffer and left
# the one register, 343 um away, on the driver, whose slew sign-off then read
# at 1.074 ns. The driver's net must hold only the driver and the buffer.
set buffered 0
foreach net_name $to_buffer {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  set loads [llength [$net getITerms]]
  incr loads -1
  lassign [$driver getAvgXY] ok dx dy
  set name ${tag}_driver_$buffered
  # insert_buffer appends a number to the names given, so the new cell is
  # found as the one that was not there before
  set existing {}
  foreach other [$block getInsts] {
    dict set existing [$other getName] 1
  }
  insert_buffer -buffer_cell $::env(DEMOD_FIX_SLEW_BUFFER) -net [get_nets $net_name] \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  incr buffered
  set added {}
  foreach other [$block getInsts] {
    if {![dict exists $existing [$other getName]]} {
      lappend added $other
    }
  }
  if {[llength $added] != 1} {
    error "fix: [llength $added] cells added for the buffer of $net_name, not one"
  }
  set buffer [lindex $added 0]
  set name [$buffer getName]
  set near [$driver getNet]
  set pins [lmap iterm [$near getITerms] {$iterm getName}]
  if {[llength $pins] != 2} {
    error "fix: the buffer $name left [llength $pins] pins on the net of its driver: $pins"
  }
  set now [net_slew $near]
  set far 0.0
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set far [net_slew [$iterm getNet]]
    }
  }
  puts [format "fix: %d loads of %s behind %s (%s) beside its driver, now %.3f ns before it and %.3f ns after it" \
    $loads $net_name $name $::env(DEMOD_FIX_SLEW_BUFFER) $now $far]
  if {max($now, $far) > $target} {
    incr left
  }
}
puts "fix: worst setup [setup_ns] ns after the slew repair (edited nets estimated), $buffered driver buffers, $left nets left over $target ns"

# 3. Setup, by sizing and pin swaps only: buffering stopped in such a
# session with RSZ-0074 (no tree from the global routes of an edited net).
# It comes after the slew steps, whose edits it sees, and edits under the
# estimator's incremental update, which then holds no pending net.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -sequence $::env(DEMOD_FIX_MOVES) -verbose
puts "fix: worst setup [setup_ns] ns after the repair (edited nets estimated)"

# 4. Legalise the changed cells with every other cell locked, and route the
# nets of their pins again
set changed $split_cells
foreach inst [$block getInsts] {
  if {[lsearch -exact $split_cells $inst] < 0
      && (![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [eco_cell_state $inst])} {
    lappend changed $inst
  }
}
# Cells that abut a tie cell against its padding go to the legaliser too:
# in run tree-r22b the ECO's antenna repair put a diode against the right
# side of an SRAM's conb_1, and every later placement check failed on it
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    lassign [$inst getLocation] x y
    dict lappend ties $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sky130_fd_sc_hd__conb_1" || [$inst getPlacementStatus] ne "PLACED"
      || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER" || [lsearch -exact $changed $inst] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $ties $y]} {
    continue
  }
  set right [expr {$x + [$master getWidth]}]
  foreach tie [dict get $ties $y] {
    lassign $tie left_tie right_tie
    if {$right > $left_tie - $site_width && $x < $right_tie + $site_width} {
      lappend changed $inst
      incr padded
      puts "fix: [$inst getName] ([$master getName]) within a site of a tie cell, legalised again"
      break
    }
  }
}
puts "fix: [llength $changed] cells added or changed, $padded of them beside a tie cell"
if {[llength $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
if {[llength $changed]} {
  eco_route
}

# Every net with a driver and a load has wires
set bare {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend bare [$net getName]
}
if {[llength $bare]} {
  error "fix: [llength $bare] nets without wires: [lrange $bare 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
