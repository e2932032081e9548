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

# Write the whole die
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / $::env(PICTURE_PIXELS)}] [file normalize $::env(PICTURE_PNG)]
puts "layout_picture: $::env(PICTURE_PNG) from $::env(PICTURE_ODB)"
