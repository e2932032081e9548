# Well taps

# Cut rows at the macros, then at the hard placement blockages, which the
# tap tool leaves whole. The keep-out must carry no met1 rail, and the strip
# under the tap store is too short for taps.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
set removed 0
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blocked $hard {
    if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {[$blocked xMax] <= $x0 || [$blocked xMin] >= $x1} {
        lappend kept $piece
        continue
      }
      if {[$blocked xMin] > $x0} {
        lappend kept [list $x0 [expr {$x0 + (([$blocked xMin] - $x0) / $site_width) * $site_width}]]
      }
      if {[$blocked xMax] < $x1} {
        set start [expr {$x0 + (([$blocked xMax] - $x0 + $site_width - 1) / $site_width) * $site_width}]
        lappend kept [list $start $x1]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr removed
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {($x1 - $x0) / $site_width}]
    if {$sites * $site_width < 14000} {
      continue
    }
    odb::dbRow_create $block "${name}_$index" $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr index
    incr added
  }
}
puts "tapcell: $removed rows cut at hard blockages into $added"

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2 -halo_width_y 2
