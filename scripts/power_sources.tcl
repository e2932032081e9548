# Power feed points for sign-off

# Print the [power] sources of signoff/demod.toml: both ends of every met5
# strap, where the top's ring meets the block at its west and east edges.
if {![info exists ::env(RESULTS_DIR)]} {
  puts "power_sources: RESULTS_DIR is not set"
  exit 1
}
set database $::env(RESULTS_DIR)/2_floorplan.odb
if {![file exists $database]} {
  puts "power_sources: missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {([$wire yMin] + [$wire yMax]) / 2000.0}]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$wire xMin] / 1000.0 + 0.8}] $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$wire xMax] / 1000.0 - 0.8}] $y]
    }
  }
  if {![llength $points]} {
    puts "power_sources: no met5 straps on $net"
    exit 1
  }
  puts "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
