# Macros, keep-out, channels and pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set gap $::env(DEMOD_MACRO_GAP)

# Find the SRAMs by name
set roles {}
foreach entry $::env(DEMOD_MACROS) {
  lassign [split $entry :] role key orient
  lappend roles $role
  set orientation($role) $orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${key}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "floorplan: [llength $found] macros match *${key}* for $role"
  }
  set macro($role) [lindex $found 0]
}
foreach role {sample_buffer_0 sample_buffer_1 tap_store metric_buffer_0 metric_buffer_1 metric_buffer_2 metric_buffer_3} {
  if {![info exists macro($role)]} {
    utl::error FLW 914 "floorplan: DEMOD_MACROS has no $role"
  }
}
set sram_width [expr {double([[$macro(sample_buffer_0) getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$macro(sample_buffer_0) getMaster] getHeight]) / $dbu}]
set tap_width [expr {double([[$macro(tap_store) getMaster] getWidth]) / $dbu}]
set tap_height [expr {double([[$macro(tap_store) getMaster] getHeight]) / $dbu}]

# Leave a routing channel between the macros and the core edges
# Port 1 of every SRAM is tied off, and some of its pins face the core edge:
# with the rows flush against the edge, global routing found no track to them.
# Each row's top edge lands 0.8 um above a line of the 6.9 um routing grid.
set channel $::env(DEMOD_EDGE_CHANNEL)
proc grid_top {limit} {
  return [expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc grid_top_above {limit} {
  return [expr {ceil(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}
set west_x [expr {$core_x0 + $channel}]
set east_x [expr {$core_x1 - $channel}]

# Lay out the north row
set north_top [grid_top [expr {$core_y1 - $channel}]]
set north_y [expr {$north_top - $sram_height}]
set place(sample_buffer_0) [list $west_x $north_y]
set place(metric_buffer_1) [list [expr {$east_x - $sram_width}] $north_y]
set place(metric_buffer_0) [list [expr {$east_x - 2 * $sram_width - $gap}] $north_y]

# Lay out the south row
set south_top [grid_top_above [expr {$core_y0 + $channel + $sram_height}]]
set south_y [expr {$south_top - $sram_height}]
set place(sample_buffer_1) [list $west_x $south_y]
set place(tap_store) [list [expr {$west_x + $sram_width + $gap}] [expr {$south_top - $tap_height}]]
set place(metric_buffer_3) [list [expr {$east_x - $sram_width}] $south_y]
set place(metric_buffer_2) [list [expr {$east_x - 2 * $sram_width - $gap}] $south_y]

# Check the gaps for pins
set north_gap_x0 [expr {$west_x + $sram_width}]
set north_gap_x1 [lindex $place(metric_buffer_0) 0]
set south_gap_x0 [expr {[lindex $place(tap_store) 0] + $tap_width}]
set south_gap_x1 [lindex $place(metric_buffer_2) 0]
foreach {name width} [list north [expr {$north_gap_x1 - $north_gap_x0}] south [expr {$south_gap_x1 - $south_gap_x0}]] {
  puts [format "floorplan: %s gap %.2f um" $name $width]
  if {$width < $gap} {
    utl::error FLW 911 "floorplan: the $name gap is [format %.2f $width] um, under $gap um"
  }
}

# Place and fix the macros
foreach role $roles {
  lassign $place($role) x y
  set orient $orientation($role)
  set inst $macro($role)
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-16s %-28s %-4s at %.3f %.3f, top edge %.3f" $role [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Block the PLL keep-out, centred on the west edge
proc microns {value} {
  upvar dbu dbu
  return [expr {round($value * $dbu)}]
}
lassign $::env(DEMOD_KEEPOUT) keepout_width keepout_height
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set keepout_y0 [expr {$middle_y - $keepout_height / 2}]
set keepout_y1 [expr {$middle_y + $keepout_height / 2}]
odb::dbBlockage_create $block 0 [microns $keepout_y0] [microns $keepout_width] [microns $keepout_y1]
foreach layer {met1 met2 met3} {
  odb::dbObstruction_create $block [$tech findLayer $layer] 0 [microns $keepout_y0] [microns $keepout_width] [microns $keepout_y1]
}
puts [format "floorplan: keep-out 0 %.2f %.2f %.2f, placement and met1-met3 blocked" $keepout_y0 $keepout_width $keepout_y1]

# Block each macro together with its channels to the core edge, which are for routing alone
set row_of [dict create sample_buffer_0 north metric_buffer_0 north metric_buffer_1 north \
  sample_buffer_1 south tap_store south metric_buffer_2 south metric_buffer_3 south]
foreach role $roles {
  set box [$macro($role) getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[dict get $row_of $role] eq "north"} {
    set y1 $core_y1
  } else {
    set y0 $core_y0
  }
  if {$x0 - $core_x0 < $channel + 1} {
    set x0 $core_x0
  }
  if {$core_x1 - $x1 < $channel + 1} {
    set x1 $core_x1
  }
  odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  puts [format "floorplan: %s and its edge channels blocked, %.2f %.2f %.2f %.2f" $role $x0 $y0 $x1 $y1]
}

# Keep logic out of the channels between macros
set south_bottom [expr {$south_top - $sram_height}]
set channels [list \
  [expr {$west_x + $sram_width}] $south_bottom [lindex $place(tap_store) 0] $south_top \
  [expr {$south_gap_x1 + $sram_width}] $south_bottom [lindex $place(metric_buffer_3) 0] $south_top \
  [expr {$north_gap_x1 + $sram_width}] $north_y [lindex $place(metric_buffer_1) 0] $north_top]
foreach {x0 y0 x1 y1} $channels {
  set blockage [odb::dbBlockage_create $block [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
  $blockage setSoft
  puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}

# Place the pins
set pitch_vertical 4.6
set pitch_horizontal 6.8
proc pin_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if {![llength $names]} {
    utl::error FLW 912 "floorplan: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}
proc place_row {names layer side first step} {
  upvar die_x1 die_x1 die_y1 die_y1
  # Land each pin on a track of its layer: met2 x = 0.23 + 0.46 k, met3 y = 0.34 + 0.68 k
  set track_offset [expr {$layer eq "met2" ? 0.23 : 0.34}]
  set track_pitch [expr {$layer eq "met2" ? 0.46 : 0.68}]
  set position $first
  foreach name $names {
    set on_track [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    switch $side {
      west  { place_pin -pin_name $name -layer $layer -location [list 0.6 $on_track] -pin_size {1.2 0.3} }
      east  { place_pin -pin_name $name -layer $layer -location [list [expr {$die_x1 - 0.6}] $on_track] -pin_size {1.2 0.3} }
      south { place_pin -pin_name $name -layer $layer -location [list $on_track 0.6] -pin_size {0.28 1.2} }
      north { place_pin -pin_name $name -layer $layer -location [list $on_track [expr {$die_y1 - 0.6}]] -pin_size {0.28 1.2} }
    }
    set position [expr {$position + $step}]
  }
}

# West: rx_fclk and lanes 0-4 south of the keep-out, lanes 5-9 north of it, going north
set lanes [pin_names {rx_data[*]}]
set south_lanes [lreverse [lrange $lanes 0 4]]
place_row [concat [list rx_fclk] $south_lanes] met3 west [expr {$keepout_y0 - $pitch_horizontal}] -$pitch_horizontal
place_row [lrange $lanes 5 9] met3 west [expr {$keepout_y1 + $pitch_horizontal}] $pitch_horizontal

# North: AHB in the gap between sample buffer 0 and metric buffer 0, clock in the middle
set ahb_in [concat [pin_names {haddr[*]}] [pin_names {hwdata[*]}] [pin_names {htrans[*]}] [pin_names {hsize[*]}] \
  [pin_names {hburst[*]}] [pin_names {hprot[*]}] [list hsel hwrite hmastlock hready hresetn]]
set ahb_out [concat [list irq hresp hreadyout] [pin_names {hrdata[*]}]]
set north_middle [expr {($north_gap_x0 + $north_gap_x1) / 2}]
place_row [lreverse $ahb_in] met2 north [expr {$north_middle - $pitch_vertical}] -$pitch_vertical
place_row [list hclk] met2 north $north_middle 0
place_row $ahb_out met2 north [expr {$north_middle + $pitch_vertical}] $pitch_vertical

# South: core_clk in the middle of the gap, resets and scan inputs west of it, scan outputs east
set south_middle [expr {($south_gap_x0 + $south_gap_x1) / 2}]
set south_in [concat [list core_rst_n rx_rst_n test_mode scan_en] [pin_names {scan_in[*]}]]
place_row $south_in met2 south [expr {$south_middle - $pitch_vertical * [llength $south_in]}] $pitch_vertical
place_row [list core_clk] met2 south $south_middle 0
place_row [pin_names {scan_out[*]}] met2 south [expr {$south_middle + $pitch_vertical}] $pitch_vertical

# East: decoder port on the central band
set decoder [concat [list dec_ready dec_valid dec_block_start] [pin_names {dec_data[*]}]]
set east_first [expr {$middle_y - $pitch_horizontal * ([llength $decoder] - 1) / 2.0}]
place_row $decoder met3 east $east_first $pitch_horizontal

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 913 "floorplan: ports without a place: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"
