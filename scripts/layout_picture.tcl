# Layout picture

# Load the database, then draw inside the GUI's own event loop
if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [file normalize [info script]]" false
  exit
}

# Show cells and blockages after placement, and every layer once routed
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
if {$::env(PICTURE_KIND) eq "routed"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}

# Highlight the cells of an ECO and draw only the area around them
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
  gui::set_display_controls "Instances/Physical/*" visible false
  set block [ord::get_db_block]
  set box {}
  foreach pattern $::env(PICTURE_HIGHLIGHT) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        select -type Inst -name [$inst getName] -highlight 0
        set bbox [$inst getBBox]
        set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} {
          set box $edges
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
            [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
      }
    }
  }
  if {$box eq ""} {
    puts "layout_picture: nothing matches $::env(PICTURE_HIGHLIGHT)"
    exit 1
  }
  set margin $::env(PICTURE_MARGIN)
  set area [list [expr {[ord::dbu_to_microns [lindex $box 0]] - $margin}] [expr {[ord::dbu_to_microns [lindex $box 1]] - $margin}] \
    [expr {[ord::dbu_to_microns [lindex $box 2]] + $margin}] [expr {[ord::dbu_to_microns [lindex $box 3]] + $margin}]]
  set width [expr {[lindex $area 2] - [lindex $area 0]}]
  save_image -area $area -resolution [expr {$width / $::env(PICTURE_PIXELS)}] [file normalize $::env(PICTURE_PNG)]
  puts "layout_picture: $::env(PICTURE_PNG) from $::env(PICTURE_ODB), area $area um"
  exit
}

# Write the whole die
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] [file normalize $::env(PICTURE_PNG)]
puts "layout_picture: $::env(PICTURE_PNG) from $::env(PICTURE_ODB)"
