# Clock trunks and branches

source flow/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Snap a point to the rows, inside the core
proc row_point {x y} {
  upvar 1 core core site_height site_height
  set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
  set row [expr {int(($y - [$core yMin]) / $site_height)}]
  set y [expr {[$core yMin] + max(0, $row) * $site_height}]
  set y [expr {min($y, [$core yMax] - $site_height)}]
  return [list $x $y]
}

# Add a placed buffer between a driver net and a new net
proc add_buffer {name master_name x y input_net} {
  upvar 1 block block db db core core site_height site_height
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lassign [row_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # Name the net apart from the buffer, since a netlist can't give a cell and a wire one name
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# Move clock pins from one net to another
proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Clock pins of sequential cells and macros, leaving out the tied clocks of unused SRAM ports
proc is_clock_sink {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || $pin ni {CLK CLK_N clk0 clk1}} {
    return 0
  }
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" || ![string match "sky130_fd_sc_hd__conb_*" [[[$driver getInst] getMaster] getName]]}]
}

# Central band between the macro rows
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_south [$core yMin]
set band_north [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $core_middle_y} {
    set band_south [expr {max($band_south, [$box yMax])}]
  } else {
    set band_north [expr {min($band_north, [$box yMin])}]
  }
}
set band_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_y [expr {($band_south + $band_north) / 2}]
puts [format "clock_trees: band from %.1f to %.1f um, centre (%.1f, %.1f) um" \
  [expr {double($band_south) / $dbu}] [expr {double($band_north) / $dbu}] \
  [expr {double($band_x) / $dbu}] [expr {double($band_y) / $dbu}]]

# Trunk of core_clk from the south pin to the band centre
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$core yMin]
set core_net [$port getNet]
set core_sinks {}
foreach iterm [$core_net getITerms] {
  if {[is_clock_sink $iterm] || [[$iterm getMTerm] getName] eq "A1"} {
    lappend core_sinks $iterm
  }
}

# Place a clkbuf_16 about every 400 um along the trunk, north and then east or west
set step [expr {400 * $dbu}]
set points {}
set rise [expr {$band_y - $port_y}]
set run [expr {abs($band_x - $port_x)}]
set length [expr {$rise + $run}]
set count [expr {max(2, int(ceil(double($length) / $step)) + 1)}]
for {set i 0} {$i < $count} {incr i} {
  set along [expr {20 * $dbu + ($length - 20 * $dbu) * $i / ($count - 1)}]
  if {$along <= $rise} {
    lappend points [list $port_x [expr {$port_y + $along}]]
  } else {
    set sign [expr {$band_x >= $port_x ? 1 : -1}]
    lappend points [list [expr {$port_x + $sign * ($along - $rise)}] $band_y]
  }
}
set net $core_net
set i 0
foreach point $points {
  set net [add_buffer core_clk_trunk_$i sky130_fd_sc_hd__clkbuf_16 {*}$point $net]
  incr i
}
set core_tree_net $net
move_sinks $core_sinks $core_tree_net
puts "clock_trees: core_clk trunk of $count buffers over [expr {$length / $dbu}] um, [llength $core_sinks] sinks at its end"

# Feed the SRAM clocks through two delay buffers at the band centre
# The tree step gives the seven SRAM pins a shallow tree of their own, which
# reached them 1.8 ns ahead of the registers at the slow corner. Two
# clkdlybuf4s50_2 stages overshot by 1.0 ns there, so two clkdlybuf4s25_2 are used.
set macro_sinks {}
foreach iterm [$core_tree_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_sinks $iterm
  }
}
set net [add_buffer core_clk_macro_delay_0 sky130_fd_sc_hd__clkdlybuf4s25_2 $band_x [expr {$band_y - 3 * $site_height}] $core_tree_net]
set macro_tree_net [add_buffer core_clk_macro_delay_1 sky130_fd_sc_hd__clkdlybuf4s25_2 $band_x [expr {$band_y - 6 * $site_height}] $net]
move_sinks $macro_sinks $macro_tree_net
puts "clock_trees: [llength $macro_sinks] SRAM clock pins behind two delay buffers"

# Gated branches of core_clk
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}

# rx_fclk through the test clock mux, on a capture branch and a FIFO branch
set mux [$block findInst u_rx_clock_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 940 "clock_trees: test clock mux u_rx_clock_mux.u_mux not found"
}
set rx_net [[$mux findITerm X] getNet]

# Capture flops and input buffers of each lane, traced from its rx_data port
set capture {}
for {set lane 0} {$lane < 10} {incr lane} {
  set port [$block findBTerm "rx_data\[$lane\]"]
  if {$port eq "NULL"} {
    utl::error FLW 944 "clock_trees: port rx_data\[$lane\] not found"
  }
  set lane_port($lane) $port
  set lane_nets($lane) [list [$port getNet]]
  set lane_buffers($lane) {}
  set lane_flops($lane) {}
  set frontier [list [$port getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach data_net $frontier {
      foreach iterm [$data_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend lane_flops($lane) $inst
        } elseif {[string match "sky130_fd_sc_hd__*buf*" [[$inst getMaster] getName]]} {
          lappend lane_buffers($lane) $inst
          lappend next [[$inst findITerm X] getNet]
          lappend lane_nets($lane) [[$inst findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  if {[llength $lane_flops($lane)] != 2} {
    utl::error FLW 941 "clock_trees: lane $lane reaches [llength $lane_flops($lane)] capture flops, 2 expected"
  }
  lappend capture {*}$lane_flops($lane)
}

# Place the capture flops in one cluster on the keep-out's east side, lane 0 in the south row
# The keep-out is the one hard blockage that starts at the die edge, since the macro blockages start at the core edge
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [[$block getDieArea] xMin]} {
    lappend keepouts $box
  }
}
if {[llength $keepouts] != 1} {
  utl::error FLW 945 "clock_trees: [llength $keepouts] hard blockages start at the die's west edge, 1 keep-out expected"
}
set keepout [lindex $keepouts 0]
set cluster_x [expr {[$keepout xMax] + 2 * $dbu}]
set cluster_y [expr {([$keepout yMin] + [$keepout yMax]) / 2 - 5 * $site_height}]
for {set lane 0} {$lane < 10} {incr lane} {
  set x $cluster_x
  foreach flop $lane_flops($lane) {
    lassign [row_point $x [expr {$cluster_y + $lane * $site_height}]] flop_x flop_y
    $flop setLocation $flop_x $flop_y
    set x [expr {$x + [[$flop getMaster] getWidth] + 2 * $dbu}]
  }
}
lassign [row_point $cluster_x [expr {$cluster_y - 2 * $site_height}]] mux_x mux_y
$mux setLocation $mux_x $mux_y

# Put each lane's input buffer at its pin, and keep repair off the lanes so that they stay matched
for {set lane 0} {$lane < 10} {incr lane} {
  set pin_box [$lane_port($lane) getBBox]
  foreach buffer $lane_buffers($lane) {
    lassign [row_point [$core xMin] [$pin_box yMin]] buffer_x buffer_y
    $buffer setLocation $buffer_x $buffer_y
    $buffer setDoNotTouch 1
  }
  foreach lane_net $lane_nets($lane) {
    $lane_net setDoNotTouch 1
  }
}
puts "clock_trees: capture cluster of 20 flops at ([expr {double($cluster_x) / $dbu}], [expr {double($cluster_y) / $dbu}]) um"

# Falling-edge capture flops hang on an inverter, which joins the capture branch
set capture_sinks {}
set fifo_sinks {}
set capture_reached 0
foreach iterm [$rx_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_sink $iterm]} {
    if {$inst in $capture} {
      lappend capture_sinks $iterm
      incr capture_reached
    } else {
      lappend fifo_sinks $iterm
    }
    continue
  }
  if {![$iterm isInputSignal] || ![string match "sky130_fd_sc_hd__*inv_*" [[$inst getMaster] getName]]} {
    continue
  }
  set behind 0
  set outside 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[is_clock_sink $load]} {
      if {[$load getInst] in $capture} {
        incr behind
      } else {
        incr outside
      }
    }
  }
  if {$behind && !$outside} {
    lappend capture_sinks $iterm
    incr capture_reached $behind
  } else {
    lappend fifo_sinks $iterm
  }
}
if {$capture_reached != 20} {
  utl::error FLW 942 "clock_trees: $capture_reached capture flops reached from the test clock mux output, 20 expected"
}

# Drive each branch from a buffer at the centre of its sinks
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set capture_net [add_buffer rx_fclk_capture_root sky130_fd_sc_hd__clkbuf_8 {*}[centre $capture_sinks] $rx_net]
move_sinks $capture_sinks $capture_net
set fifo_net [add_buffer rx_fclk_fifo_root sky130_fd_sc_hd__clkbuf_16 {*}[centre $fifo_sinks] $rx_net]
move_sinks $fifo_sinks $fifo_net
puts "clock_trees: rx_fclk capture branch $capture_reached flops ([llength $capture_sinks] pins), FIFO branch [llength $fifo_sinks] pins"

# Legalize the new buffers, then fix the trunk in place
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk_trunk_|core_clk_macro_delay_|rx_fclk_.*_root)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Check that every clock pin hangs on a net that gets a tree
set hclk_net [[$block findBTerm hclk] getNet]
set tree_nets [concat [list $core_tree_net $macro_tree_net $capture_net $fifo_net $hclk_net] $gated_nets]
set orphans 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![is_clock_sink $iterm] || [$iterm getNet] in $tree_nets} {
      continue
    }
    # Accept a flop behind a clock inverter on a tree, since the tree step clones the inverter to each flop
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match "sky130_fd_sc_hd__*inv_*" [[[$driver getInst] getMaster] getName]] &&
        [[[$driver getInst] findITerm A] getNet] in $tree_nets} {
      continue
    }
    puts "clock_trees: [$inst getName]/[[$iterm getMTerm] getName] is on [[$iterm getNet] getName], which gets no tree"
    incr orphans
  }
}
if {$orphans} {
  utl::error FLW 943 "clock_trees: $orphans clock pins on nets without a tree"
}

# Build trees below the trunk and branch roots only
# Leave the capture branch as one buffer, since a tree added two levels to a cluster that one clkbuf_8 drives
set tree_names {}
foreach tree_net $tree_nets {
  if {$tree_net ne $capture_net} {
    lappend tree_names [$tree_net getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $tree_names]
puts "clock_trees: trees on $tree_names"
