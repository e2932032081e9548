# Spare cell clusters

# The flow sources this file inside a procedure, so the tables that the
# procedures below read are global
global pieces edges row_pieces taken row_height

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(DEMOD_SPARE_REACH) * $dbu}]
set lattice [expr {($::env(DEMOD_SPARE_REACH) - $::env(DEMOD_SPARE_MARGIN)) * $dbu}]

# Look up the cluster's cells
set members {}
foreach {name count} $::env(DEMOD_SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare_cells: no cell $name"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members $master
  }
}
set tie_master [$db findMaster $::env(DEMOD_SPARE_TIE)]
if {$tie_master eq "NULL"} {
  utl::error FLW 971 "spare_cells: no tie cell $::env(DEMOD_SPARE_TIE)"
}
# Name a cell's kind after its function
proc kind {master} {
  return [regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} [$master getName] {\1}]
}

# Collect the standard-cell area: row pieces less macros, their halos and
# hard blockages
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach rectangle $blocked {
    lassign $rectangle bx0 by0 bx1 by1
    if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach span $spans {
      lassign $span x0 x1
      if {$bx1 <= $x0 || $bx0 >= $x1} {
        lappend kept $span
        continue
      }
      if {$bx0 > $x0} {
        lappend kept [list $x0 [expr {$x0 + (($bx0 - $x0) / $site) * $site}]]
      }
      if {$bx1 < $x1} {
        lappend kept [list [expr {$x0 + (($bx1 - $x0 + $site - 1) / $site) * $site}] $x1]
      }
    }
    set spans $kept
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x1 > $x0} {
      lappend pieces [list [$box yMin] [$box yMax] $x0 $x1 $site [$row getOrient]]
    }
  }
}
if {![llength $pieces]} {
  utl::error FLW 972 "spare_cells: no rows left for spare cells"
}
set row_height [expr {[lindex $pieces 0 1] - [lindex $pieces 0 0]}]

# Index the pieces by row and by edge
set edges {}
set row_pieces {}
foreach piece $pieces {
  lassign $piece y0 y1 x0 x1 site orient
  dict lappend row_pieces $y0 $piece
  dict lappend edges $y0 [list $x0 $x1]
  dict lappend edges $y1 [list $x0 $x1]
}
set area 0.0
foreach piece $pieces {
  lassign $piece y0 y1 x0 x1
  set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
puts [format "spare_cells: %d row pieces, %.3f mm2 of standard-cell area" [llength $pieces] [expr {$area / 1e6}]]

# Find the largest distance (width plus height) from the area to the nearest
# point, and where it lies. Along each row edge the distance is the lower
# envelope of one cone per point, so its maximum lies at a piece end or where
# two neighbouring cones meet.
proc farthest {points} {
  global edges
  set sorted [lsort -integer -index 0 $points]
  set worst -1
  set where {}
  dict for {y spans} $edges {
    set hull {}
    foreach point $sorted {
      lassign $point px py
      set height [expr {abs($y - $py)}]
      set kept 1
      while {[llength $hull]} {
        lassign [lindex $hull end] hx hh
        if {$hh + $px - $hx <= $height} {
          set kept 0
          break
        }
        if {$height + $px - $hx <= $hh} {
          set hull [lrange $hull 0 end-1]
          continue
        }
        break
      }
      if {$kept} {
        lappend hull [list $px $height]
      }
    }
    foreach span $spans {
      lassign $span x0 x1
      set candidates {}
      foreach x [list $x0 $x1] {
        set best Inf
        foreach cone $hull {
          lassign $cone hx hh
          set best [expr {min($best, abs($x - $hx) + $hh)}]
        }
        lappend candidates [list $best $x]
      }
      for {set i 1} {$i < [llength $hull]} {incr i} {
        lassign [lindex $hull [expr {$i - 1}]] ax ah
        lassign [lindex $hull $i] bx bh
        set x [expr {($ax + $bx + $bh - $ah) / 2}]
        if {$x >= $x0 && $x <= $x1} {
          lappend candidates [list [expr {($bx - $ax + $ah + $bh) / 2.0}] $x]
        }
      }
      foreach candidate $candidates {
        lassign $candidate distance x
        if {$distance > $worst} {
          set worst $distance
          set where [list $x $y]
        }
      }
    }
  }
  return [list $worst $where]
}

# Find the nearest point of the area to a point, or {} when none is within the limit
proc nearest_in_area {x y limit} {
  global pieces
  set best {}
  set best_distance $limit
  foreach piece $pieces {
    lassign $piece y0 y1 x0 x1
    set nx [expr {max($x0, min($x1, $x))}]
    set ny [expr {max($y0, min($y1, $y))}]
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best [list $nx $ny]
      set best_distance $distance
    }
  }
  return $best
}

# Take the cluster centres from the settings where they are given, so that
# a respin keeps the clusters of the released layout
set given [expr {[info exists ::env(DEMOD_SPARE_CENTRES)] ? $::env(DEMOD_SPARE_CENTRES) : {}}]
if {[llength $given]} {
  if {[llength $given] % 2} {
    utl::error FLW 978 "spare_cells: DEMOD_SPARE_CENTRES holds an odd count of coordinates"
  }
  set anchors {}
  foreach {x y} $given {
    lappend anchors [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  lassign [farthest $anchors] worst where
  puts [format "spare_cells: %d cluster centres from the settings, every point of the rows within %.1f um of one" \
    [llength $anchors] [expr {$worst / $dbu}]]
} else {
  # Put clusters among the cells of the control modules first, splitting the
  # largest group of a module's cells at its median until there is one group
  # per cluster
  proc split_groups {points count} {
    set groups [list $points]
    while {[llength $groups] < $count} {
      set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
      set groups [lassign $groups largest]
      set xs [lmap point $largest {lindex $point 0}]
      set ys [lmap point $largest {lindex $point 1}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $largest]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    return $groups
  }
  set anchors {}
  foreach {module count} $::env(DEMOD_SPARE_LOCAL) {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match "${module}.*" [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] < $count} {
      utl::error FLW 973 "spare_cells: [llength $points] cells in $module, too few for $count clusters"
    }
    foreach group [split_groups $points $count] {
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      lappend anchors [nearest_in_area [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] Inf]
    }
    puts "spare_cells: $count clusters among the [llength $points] cells of $module"
  }
  set local_count [llength $anchors]

  # Lay out the rest on a diagonal lattice whose rows run along the bottom and
  # top edges of the band of long rows between the macros. Its diamonds tile
  # the plane when half the spacing along a row and the spacing of the rows
  # add up to twice the reach, so the rows are spaced evenly across the band
  # and the points along them as far apart as that allows.
  set core [$block getCoreArea]
  set band_bottom Inf
  set band_top -Inf
  foreach piece $pieces {
    lassign $piece y0 y1 x0 x1
    if {2 * ($x1 - $x0) > [$core dx]} {
      set band_bottom [expr {min($band_bottom, $y0)}]
      set band_top [expr {max($band_top, $y1)}]
    }
  }
  set band_rows [expr {int(ceil(double($band_top - $band_bottom) / $lattice))}]
  set row_step [expr {($band_top - $band_bottom) / $band_rows}]
  set half_step [expr {2 * $lattice - $row_step}]
  set first_row [expr {$band_bottom - (($band_bottom - [$core yMin]) / $row_step + 1) * $row_step}]
  set pulled {}
  set placed {}
  for {set y $first_row} {$y <= [$core yMax] + $row_step} {incr y $row_step} {
    set row_index [expr {($y - $first_row) / $row_step}]
    for {set x [expr {[$core xMin] + ($row_index % 2 - 2) * $half_step}]} {$x <= [$core xMax] + $half_step} {incr x [expr {2 * $half_step}]} {
      set point [nearest_in_area $x $y $lattice]
      if {![llength $point]} {
        continue
      }
      if {$point eq [list $x $y]} {
        lappend placed $point
      } else {
        lappend pulled $point
      }
    }
  }
  set lattice_count [expr {[llength $placed] + [llength $pulled]}]
  lappend anchors {*}$pulled {*}$placed

  # Fill the holes that the pulled points leave, at the farthest point each
  # time. Holes of up to a micron over the lattice reach stay, and the margin
  # takes them up.
  while {1} {
    lassign [farthest $anchors] worst where
    if {$worst <= $lattice + $dbu} {
      break
    }
    lappend anchors $where
  }
  set filled [expr {[llength $anchors] - $lattice_count - $local_count}]

  # Drop the lattice points that the others make redundant, pulled ones first
  set index $local_count
  while {$index < [llength $anchors]} {
    set trial [lreplace $anchors $index $index]
    if {[lindex [farthest $trial] 0] <= $lattice + $dbu} {
      set anchors $trial
    } else {
      incr index
    }
  }
  lassign [farthest $anchors] worst where
  puts [format "spare_cells: lattice rows %.1f um apart, points %.1f um apart along them" \
    [expr {double($row_step) / $dbu}] [expr {2.0 * $half_step / $dbu}]]
  puts [format "spare_cells: %d lattice points (%d pulled into the area), %d added in holes, %d kept with the %d local ones" \
    $lattice_count [llength $pulled] $filled [expr {[llength $anchors] - $local_count}] $local_count]
  puts [format "spare_cells: every point of the rows within %.1f um of a cluster centre" [expr {$worst / $dbu}]]
}

# Print the centres, and stop there when only the layout is asked for
foreach anchor $anchors {
  puts [format "spare_cells: centre %.3f %.3f" [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}]]
}
if {[info exists ::env(DEMOD_SPARE_LAYOUT_ONLY)] && $::env(DEMOD_SPARE_LAYOUT_ONLY)} {
  return
}

# Record the sites that fixed cells (the taps) take in each row
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED PLACED SUGGESTED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Find the free start nearest to x for a cell of this width in the row at y, as {x orient}
proc free_site {y x width} {
  global row_pieces taken
  if {![dict exists $row_pieces $y]} {
    return {}
  }
  set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
  set best {}
  set best_distance Inf
  foreach piece [dict get $row_pieces $y] {
    lassign $piece y0 y1 x0 x1 site orient
    set gap_start $x0
    foreach interval [concat $used [list [list $x1 $x1]]] {
      lassign $interval used0 used1
      set gap_end [expr {min($used0, $x1)}]
      if {$gap_end - $gap_start >= $width} {
        set start [expr {max($gap_start, min($gap_end - $width, $x))}]
        set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
        if {$start + $width <= $gap_end && abs($start - $x) < $best_distance} {
          set best [list $start $orient]
          set best_distance [expr {abs($start - $x)}]
        }
      }
      set gap_start [expr {max($gap_start, $used1)}]
      if {$gap_start >= $x1} {
        break
      }
    }
  }
  return $best
}

# Split the cluster over three rows by width, the tie cell inside a row
# The tie cell keeps a site clear on both sides (npc.2 beside some cells),
# and with spares on both sides no other cell can abut it.
set site [lindex $pieces 0 4]
set lanes [list {} {} {}]
set widths {0 0 0}
foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $members] {
  set lane [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
  lset lanes $lane [concat [lindex $lanes $lane] [list $master]]
  lset widths $lane [expr {[lindex $widths $lane] + [$master getWidth]}]
}
set tie_lane [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
set lane_cells [lindex $lanes $tie_lane]
set middle [expr {[llength $lane_cells] / 2}]
lset lanes $tie_lane [linsert $lane_cells $middle $tie_master]
lset widths $tie_lane [expr {[lindex $widths $tie_lane] + [$tie_master getWidth] + 2 * $site}]

# Find the three rows nearest to a point that hold a piece under it
proc cluster_rows {x y} {
  global row_pieces row_height
  set found {}
  foreach level [dict keys $row_pieces] {
    foreach piece [dict get $row_pieces $level] {
      lassign $piece y0 y1 x0 x1
      if {$x >= $x0 && $x <= $x1} {
        lappend found [list [expr {abs($y0 + $row_height / 2 - $y)}] $y0]
        break
      }
    }
  }
  return [lmap entry [lrange [lsort -integer -index 0 $found] 0 2] {lindex $entry 1}]
}

# Create, tie, place and fix each cluster
set spares {}
set low_nets {}
set index 0
foreach anchor $anchors {
  lassign $anchor ax ay
  set rows [lsort -integer [cluster_rows $ax $ay]]
  if {[llength $rows] < 3} {
    utl::error FLW 975 "spare_cells: fewer than three rows at ([expr {$ax / $dbu}], [expr {$ay / $dbu}]) um"
  }
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set low [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm LO] connect $low
  lappend low_nets $low
  set number {}
  foreach lane $lanes y $rows lane_width $widths {
    set x [expr {$ax - $lane_width / 2}]
    foreach master $lane {
      set kind [kind $master]
      if {$master eq $tie_master} {
        set inst $tie
        set pad $site
      } else {
        dict incr number $kind
        set inst [odb::dbInst_create $block $master spare_${index}_${kind}_[expr {[dict get $number $kind] - 1}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        set pad 0
      }
      set width [expr {[$master getWidth] + 2 * $pad}]
      set spot [free_site $y $x $width]
      if {![llength $spot]} {
        utl::error FLW 976 "spare_cells: no room for [$inst getName] in the row at [expr {$y / $dbu}] um"
      }
      lassign $spot start orient
      $inst setOrient $orient
      $inst setLocation [expr {$start + $pad}] $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $start [expr {$start + $width}]]
      lappend spares $inst
      set x [expr {$start + $width}]
    }
  }
  incr index
}

# Join the supplies before the cells become do-not-touch, since
# global_connect passes over such cells
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $low_nets {
  $net setDoNotTouch 1
}

# Report the count and reach of each kind
set centres {}
foreach inst $spares {
  set box [$inst getBBox]
  dict lappend centres [kind [$inst getMaster]] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts [format "spare_cells: %d clusters, %d cells" $index [llength $spares]]
set over 0
dict for {kind points} $centres {
  set worst [expr {[lindex [farthest $points] 0] + $row_height / 2}]
  puts [format "spare_cells: %-6s %4d cells, every point within %.1f um" $kind [llength $points] [expr {$worst / $dbu}]]
  if {$worst > $reach} {
    incr over
  }
}
if {$over} {
  utl::error FLW 977 "spare_cells: $over kinds farther than $::env(DEMOD_SPARE_REACH) um from some point of the rows"
}
