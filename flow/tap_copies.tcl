# Tap copies of the update error

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set expected $::env(DEMOD_TAP_COPY_FLOPS)

# Sort the registers of each tap slice into its copies of u and the rest
set taps {}
set copies {}
set others {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_equalizer\.u_ffe\.g_tap\[([0-9]+)\]\.u_slice\.(.*)$} $name -> tap rest]} {
    continue
  }
  dict incr taps $tap 0
  if {[regexp {^update_[iq]_copy\[} $rest]} {
    dict lappend copies $tap $inst
  } else {
    dict lappend others $tap $inst
  }
}
if {![dict size $copies]} {
  puts "tap_copies: no update_i_copy or update_q_copy registers in [dict size $taps] tap slices, nothing moved"
}
foreach tap [dict keys $copies] {
  if {[llength [dict get $copies $tap]] != $expected || [dict size $copies] != [dict size $taps]} {
    utl::error FLW 980 "tap_copies: tap $tap has [llength [dict get $copies $tap]] copy registers of $expected, and [dict size $copies] of [dict size $taps] taps have copies"
  }
}

# Centre and box span (width plus height) of a list of cells
proc spread {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $insts]
  return [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $span]
}

# Move each tap's copies into a block of four columns at the centre of its other registers
if {[dict size $copies]} {
  puts [format "tap_copies: %3s %6s %9s %18s %14s %13s %18s" tap copies registers "centre (um)" "moved mean/max" "span before" "span after (um)"]
}
set total 0
foreach tap [lsort -integer [dict keys $copies]] {
  set moving [dict get $copies $tap]
  lassign [spread [dict get $others $tap]] cx cy
  set span_before [lindex [spread $moving] 2]
  set width [tcl::mathfunc::max {*}[lmap inst $moving {[$inst getMaster] getWidth}]]
  set columns 4
  set rows [expr {([llength $moving] + $columns - 1) / $columns}]
  set x0 [expr {$cx - $columns * $width / 2}]
  set y0 [expr {$cy - $rows * $site_height / 2}]
  set moves {}
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $moving] {
    set box [$inst getBBox]
    set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {$x0 + ($index % $columns) * $width}]
    set y [expr {$y0 + ($index / $columns) * $site_height}]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $site_height, $y))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend moves [expr {abs(([$box xMin] + [$box xMax]) / 2 - $old_x) + abs(([$box yMin] + [$box yMax]) / 2 - $old_y)}]
    incr index
  }
  set span_after [lindex [spread $moving] 2]
  incr total [llength $moving]
  puts [format "tap_copies: %3d %6d %9d %8.1f %8.1f %6.1f / %6.1f %13.1f %18.1f" $tap [llength $moving] \
    [llength [dict get $others $tap]] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {double([tcl::mathop::+ {*}$moves]) / [llength $moves] / $dbu}] [expr {double([tcl::mathfunc::max {*}$moves]) / $dbu}] \
    [expr {double($span_before) / $dbu}] [expr {double($span_after) / $dbu}]]
}
if {$total} {
  puts "tap_copies: $total copy registers moved; moves and spans are width plus height"
}

# Stitch the scan chains through the registers where they now stand
source flow/scan_stitch.tcl
