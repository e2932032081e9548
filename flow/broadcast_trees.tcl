# Balanced buffer trees for broadcast nets, sourced by flow/post_cts.tcl
#
# In release 1.0 the rotator's update digits (27 nets) went from registers at
# the band centre to 60 to 360 pins in all ten taps, over 1.5 to 1.8 mm of the
# band. The placed repair buffered them as chains, five to eight buffers deep
# on 3_place.odb of run flow-006567c, and the worst setup path of
# signoff-006567c spent 4.3 ns of its 12.5 ns in such a chain. Each tap now
# registers its own copy of u, and the step serves any other net that still
# fans out across the band. Here every net whose
# buffered fan-out reaches at least DEMOD_BROADCAST_PINS pins over a box of
# at least DEMOD_BROADCAST_SPAN um (width plus height), with setup slack under
# DEMOD_BROADCAST_SLACK ns at its driver, loses its buffers and gets a tree
# built by median bisection of its pins: a fan-out of four at each level, and
# leaves of at most DEMOD_BROADCAST_LEAF pins. The top cell sits beside the
# driver and every other cell at the mean of what it drives; detailed
# placement legalizes afterwards.

# The flow sources this file inside a procedure, so the shared values are global
set ::bt_block [ord::get_db_block]
set ::bt_db [ord::get_db]
set ::bt_core [$::bt_block getCoreArea]
set ::bt_site_height [[[lindex [$::bt_block getRows] 0] getSite] getHeight]
set ::bt_added 0
set block $::bt_block
set dbu [$block getDbUnitsPerMicron]

proc bt_is_buffer {inst} {
  return [string match "sky130_fd_sc_hd__buf_*" [[$inst getMaster] getName]]
}

# Pins and buffers below a net through buffers, or {} when the network
# reaches a port or a do-not-touch object and must stay as it is
proc bt_network {net} {
  set pins {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[$current isDoNotTouch] || [llength [$current getBTerms]]} {
      return {}
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[bt_is_buffer $inst]} {
        if {[$inst isDoNotTouch]} {
          return {}
        }
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $buffers]
}

proc bt_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y $iterm]
}

proc bt_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split points in four: at the median across the longer side, then each half again
proc bt_split {points} {
  set groups [list $points]
  for {set round 0} {$round < 2} {incr round} {
    set next {}
    foreach group $groups {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
  }
  return [lmap group $groups {expr {[llength $group] ? $group : [continue]}}]
}

proc bt_mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc bt_row_point {x y} {
  set core $::bt_core
  set site_height $::bt_site_height
  set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
  set row [expr {int(($y - [$core yMin]) / $site_height)}]
  set y [expr {[$core yMin] + max(0, $row) * $site_height}]
  set y [expr {min($y, [$core yMax] - $site_height)}]
  return [list $x $y]
}

# Build one subtree below a net; returns the place of its cell
proc bt_build {name points input_net} {
  set block $::bt_block
  set db $::bt_db
  set leaf [expr {[llength $points] <= $::env(DEMOD_BROADCAST_LEAF)}]
  set master [$db findMaster [expr {$leaf ? $::env(DEMOD_BROADCAST_LEAF_CELL) : $::env(DEMOD_BROADCAST_CELL)}]]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output_net
  incr ::bt_added
  if {$leaf} {
    foreach point $points {
      [lindex $point 2] connect $output_net
    }
    set place [bt_mean $points]
  } else {
    set children {}
    set i 0
    foreach group [bt_split $points] {
      lappend children [bt_build ${name}_$i $group $output_net]
      incr i
    }
    set place [bt_mean $children]
  }
  lassign [bt_row_point {*}$place] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $place
}

# A register output or a logic cell's, off the clock network
proc bt_is_source {driver} {
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [bt_is_buffer [$driver getInst]]
      || [regexp {^sky130_fd_sc_hd__(clk|sdlclkp|dlclkp|conb)} [$master getName]]} {
    return 0
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return [expr {[[$driver getMTerm] getName] in {Q Q_N}}]
  }
  return 1
}

# Candidate nets
set bt_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![bt_is_source $driver]} {
    continue
  }
  set network [bt_network $net]
  if {![llength $network]} {
    continue
  }
  lassign $network pins buffers
  if {[llength $pins] < $::env(DEMOD_BROADCAST_PINS) || [llength $pins] > $::env(DEMOD_BROADCAST_MAX_PINS)} {
    continue
  }
  if {[lsearch -exact [lmap iterm $pins {[$iterm getMTerm] getName}] CLK] >= 0} {
    continue
  }
  set points [lmap iterm $pins {bt_point $iterm}]
  set span [expr {double([bt_span $points]) / $dbu}]
  if {$span < $::env(DEMOD_BROADCAST_SPAN)} {
    continue
  }
  set slack [get_property [get_pins [$driver getName]] slack_max]
  if {$slack eq "" || $slack >= $::env(DEMOD_BROADCAST_SLACK)} {
    continue
  }
  lappend bt_nets [list $net $driver $points $buffers $span $slack]
}

# Rebuild each: free the pins, remove the old buffers and their nets, build the tree
set bt_index 0
set bt_removed 0
foreach entry $bt_nets {
  lassign $entry net driver points buffers span slack
  foreach point $points {
    [lindex $point 2] disconnect
  }
  foreach buffer $buffers {
    set output_net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    incr bt_removed
  }
  set added_before $::bt_added
  bt_build broadcast_$bt_index $points $net
  # The top cell beside the driver, so that the driver sees a short wire
  lassign [$driver getAvgXY] found x y
  lassign [bt_row_point $x $y] x y
  [$block findInst broadcast_$bt_index] setLocation $x $y
  puts [format "broadcast_trees: %s/%s, %d pins over %.0f um, slack %.3f ns: %d buffers replaced by %d" \
    [[$driver getInst] getName] [[$driver getMTerm] getName] [llength $points] $span $slack \
    [llength $buffers] [expr {$::bt_added - $added_before}]]
  incr bt_index
}
puts "broadcast_trees: $bt_index nets rebuilt, $bt_removed buffers removed, $::bt_added added"
