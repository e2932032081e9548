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
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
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

# core_clk sinks: flops and SRAM clock pins, with the clock gates and the
# test clock mux apart
set port [$block findBTerm core_clk]
set core_net [$port getNet]
set core_sinks {}
set clock_gates {}
set mux_inputs {}
foreach iterm [$core_net getITerms] {
  if {[string match "sky130_fd_sc_hd__sdlclkp_*" [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_gates [$iterm getInst]
  } elseif {[[$iterm getMTerm] getName] eq "A1"} {
    lappend mux_inputs $iterm
  } elseif {[is_clock_sink $iterm]} {
    lappend core_sinks $iterm
  }
}

# Point list of pins, as {x y iterm}
proc pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list $x $y $iterm]
  }
  return $points
}

# Split points at the median across the longer side of their box, rounds times; a single point stays whole
proc bisect {points rounds} {
  set groups [list $points]
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    foreach group $groups {
      if {[llength $group] < 2} {
        lappend next $group
        continue
      }
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $group]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
  }
  return $groups
}

# Width plus height of the box of a point list
proc point_span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Build one subtree below a net and return the place of its top cell
# Levels come as pairs of cell and bisection rounds below it, so 2 gives a
# fan-out of four, and the last level drives the pins. A cell sits at the
# mean of what it drives. Each cell is listed under the number of levels
# from it down, 1 for a leaf.
proc build_tree {name points levels input_net} {
  upvar 1 block block db db core core site_height site_height leaf_nets leaf_nets level_cells level_cells
  lassign $levels master_name rounds
  set output_net [add_buffer $name $master_name 0 0 $input_net]
  dict lappend level_cells [expr {[llength $levels] / 2}] $name
  if {[llength $levels] == 2} {
    move_sinks [lmap point $points {lindex $point 2}] $output_net
    lappend leaf_nets $output_net
    set place [mean_point $points]
  } else {
    set children {}
    set i 0
    foreach group [bisect $points $rounds] {
      lappend children [build_tree ${name}_$i $group [lrange $levels 2 end] $output_net]
      incr i
    }
    set place [mean_point $children]
  }
  lassign [row_point {*}$place] x y
  [$block findInst $name] setLocation $x $y
  return $place
}

# Move half of a cell's loads, split at the median, to a copy of the cell on
# the same input net, each cell at the mean of its loads
proc split_cell {name} {
  upvar 1 block block db db core core site_height site_height
  set inst [$block findInst $name]
  set loads {}
  foreach iterm [[$block findNet ${name}_clock] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [bisect [pin_points $loads] 1] kept moved
  set split_name ${name}_split
  set split_net [add_buffer $split_name [[$inst getMaster] getName] 0 0 [[$inst findITerm A] getNet]]
  move_sinks [lmap point $moved {lindex $point 2}] $split_net
  foreach cell [list $inst [$block findInst $split_name]] group [list $kept $moved] {
    lassign [row_point {*}[mean_point $group]] x y
    $cell setLocation $x $y
  }
  return $split_net
}

# Count the inverters in a list of levels
proc inversions {levels} {
  set count 0
  foreach {master_name rounds} $levels {
    incr count [string match "*inv*" $master_name]
  }
  return $count
}

# Name a gate's tree after the gate, in word characters only
proc gate_tag {gate} {
  set path [regsub {\.u_cell$} [string map {\\ ""} [$gate getName]] ""]
  return core_clk_[string trim [regsub -all {[^A-Za-z0-9]+} $path _] _]
}

# Clock pins of a net
proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[is_clock_sink $iterm]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Sort the clock gates into SRAM gates and register groups
set gate_sinks {}
set sram_gates {}
set group_gates {}
foreach gate $clock_gates {
  set sinks [net_sinks [[$gate findITerm GCLK] getNet]]
  dict set gate_sinks $gate $sinks
  if {[lsearch -exact [lmap iterm $sinks {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} {
    lappend sram_gates $gate
  } else {
    lappend group_gates $gate
  }
}
puts "clock_trees: [llength $clock_gates] core_clk gates, [llength $sram_gates] of them on SRAMs"

# Check that the trunk and each branch keep the clock's sense
set trunk_cell $::env(DEMOD_CLOCK_TRUNK)
set levels $::env(DEMOD_CLOCK_LEVELS)
set gated_trees $::env(DEMOD_GATED_TREES)
set root_levels [lrange $levels 0 1]
set branches [list registers [concat $root_levels [lrange $levels 2 end]] quarters [lrange $levels 0 end-4]]
foreach {least_sinks least_span tops gated_levels} $gated_trees {
  lappend branches "gated ($least_sinks sinks, $least_span um)" [concat $root_levels $gated_levels]
}
foreach {branch branch_levels} $branches {
  if {([string match "*inv*" $trunk_cell] + [inversions $branch_levels]) % 2} {
    utl::error FLW 946 "clock_trees: the $branch branch of core_clk has an odd number of inverters"
  }
}

# Drive the trunk from a cell at the south pin
set leaf_nets {}
set level_cells {}
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_net [add_buffer core_clk_trunk $trunk_cell $port_x [expr {[$core yMin] + 20 * $dbu}] $core_net]

# Build the register tree from a root at the middle of its sinks
build_tree core_clk_root [pin_points $core_sinks] $levels $trunk_net
set root [$block findInst core_clk_root]
set root_net [$block findNet core_clk_root_clock]
puts [format "clock_trees: core_clk root at (%.1f, %.1f) um, %d levels below it, %d leaves for %d registers" \
  [expr {double([lindex [$root getLocation] 0]) / $dbu}] [expr {double([lindex [$root getLocation] 1]) / $dbu}] \
  [expr {[llength $levels] / 2 - 1}] [llength $leaf_nets] [llength $core_sinks]]

# Drive the test clock mux from a cell of its own beside the root, and the
# clock gates from a side root there, so that neither wire loads the root.
# The mux takes core_clk there in shift mode, since the rx_fclk trees below
# it add about as much as the levels below the root; from a leaf, the FIFO's
# registers were 2.06 ns later than the mean of the core_clk port registers
# in shift (signoff-006567c). On the side root, the mux's 1.1 mm of wire to
# the capture cluster was half of its 0.53 pF and put 0.25 ns on every gated
# group (run hook-gp-6).
lassign [$root getLocation] root_x root_y
set mux_net [add_buffer core_clk_mux [lindex $levels 0] $root_x [expr {$root_y - 4 * $site_height}] $trunk_net]
move_sinks $mux_inputs $mux_net
set side_net [add_buffer core_clk_side [lindex $levels 0] $root_x [expr {$root_y - 2 * $site_height}] $trunk_net]
puts "clock_trees: [llength $mux_inputs] test clock mux input on its own root, [llength $group_gates] clock gates on the side root"

# Hang each register group's gate on the side root, with a tree below it
# that is one level shallower, so that the gate takes the half's place. The tree's
# levels are those of the first row of DEMOD_GATED_TREES whose least sink
# count and span the gate's group reaches.
# Size the gate up and put its tree's top cell beside it, since an sdlclkp_2 driving the wire to that cell took 0.94 ns.
set gate_master [$db findMaster $::env(DEMOD_CLOCK_GATE)]
set gate_row 2
foreach gate $group_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated_sinks [net_sinks $gated_net]
  set gated_points [pin_points $gated_sinks]
  set span [expr {[point_span [concat $gated_points [list [list $root_x $root_y {}]]]] / $dbu}]
  foreach {least_sinks least_span tops gated_levels} $gated_trees {
    if {[llength $gated_sinks] >= $least_sinks && $span >= $least_span} {
      break
    }
  }

  $gate swapMaster $gate_master
  lassign [row_point $root_x [expr {$root_y + $gate_row * $site_height}]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $side_net
  set gated_name [gate_tag $gate]
  set leaf_count [llength $leaf_nets]
  build_tree $gated_name $gated_points $gated_levels $gated_net
  set top_names [list $gated_name]
  if {$tops == 2} {
    split_cell $gated_name
    lappend top_names ${gated_name}_split
  }
  set top_x [expr {$gate_x + [[$gate getMaster] getWidth]}]
  foreach top_name $top_names {
    [$block findInst $top_name] setLocation $top_x $gate_y
    set top_x [expr {$top_x + [[[$block findInst $top_name] getMaster] getWidth]}]
  }
  puts [format "clock_trees: %s beside the side root, %d pins over %.0f um on %d leaves, %d top cells, levels %s" [$gate getName] \
    [llength $gated_sinks] $span [expr {[llength $leaf_nets] - $leaf_count}] $tops [string map {sky130_fd_sc_hd__ ""} $gated_levels]]
  incr gate_row
}

# Quarters: the register tree's cells two levels above the leaves, whose
# output has passed four inverters and carries the true clock
set quarters [lsearch -all -inline [dict get $level_cells 3] core_clk_root_*]

# Quarter whose net comes nearest a point, by its cell and its loads
proc nearest_quarter {x y} {
  upvar 1 block block quarters quarters
  set best ""
  foreach name $quarters {
    set points [list [[$block findInst $name] getLocation]]
    foreach iterm [[$block findNet ${name}_clock] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [lrange [lindex [pin_points [list $iterm]] 0] 0 1]
      }
    }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  return $best
}

# Registers that take a macro's read data, through the buffers at its pins
proc read_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set frontier [list [$iterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
      set next {}
      foreach data_net $frontier {
        foreach load [$data_net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal]} {
            continue
          }
          if {[[$inst getMaster] isSequential]} {
            lappend registers $inst
          } elseif {[string match "sky130_fd_sc_hd__*buf_*" [[$inst getMaster] getName]]} {
            lappend next [[$inst findITerm X] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return [lsort -unique $registers]
}

# Hang each SRAM's gate beside its clk0 pin on the quarter net that comes
# nearest, so that the gate takes the place of the sixteenth and clk0 that
# of the leaf's registers. On the quarter of its read data registers, the
# wire to the macro (up to 1.5 mm for a metric buffer, whose registers sit
# at the decoder port) slowed the whole quarter, or, behind the gate, put
# clk0 up to 0.5 ns after the registers.
set sram_registers {}
foreach gate $sram_gates {
  set macro [[lindex [dict get $gate_sinks $gate] 0] getInst]
  set registers [read_registers $macro]
  if {![llength $registers]} {
    utl::error FLW 947 "clock_trees: no register takes the read data of [$macro getName]"
  }
  dict set sram_registers $gate $registers
  lassign [lindex [pin_points [list [$macro findITerm clk0]]] 0] pin_x pin_y
  set quarter [nearest_quarter $pin_x $pin_y]
  $gate swapMaster $gate_master
  lassign [row_point $pin_x $pin_y] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [$block findNet ${quarter}_clock]
  lappend leaf_nets [[$gate findITerm GCLK] getNet]

  # Count the read data registers below that quarter
  set shared 0
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    for {set depth 0} {$depth < 2 && [$net getFirstOutput] ne "NULL"} {incr depth} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    incr shared [expr {[$net getName] eq "${quarter}_clock"}]
  }
  puts "clock_trees: [$gate getName] on $quarter, [llength $registers] read data registers, $shared of them below it"
}

# Split each leaf whose sinks span more than DEMOD_CLOCK_LEAF_SPAN. Splitting
# the halves again while they did took 100 leaves apart instead of 36, and
# the extra leaves on the sixteenths put the latest register 0.28 ns later
# (runs hook-place-5 and hook-place-6).
set leaf_limit [expr {$::env(DEMOD_CLOCK_LEAF_SPAN) * $dbu}]
set split_leaves 0
foreach name [dict get $level_cells 1] {
  set sinks {}
  foreach iterm [[$block findNet ${name}_clock] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 1 && [point_span [pin_points $sinks]] > $leaf_limit} {
    lappend leaf_nets [split_cell $name]
    incr split_leaves
  }
}
puts "clock_trees: $split_leaves leaves over $::env(DEMOD_CLOCK_LEAF_SPAN) um split, [llength $leaf_nets] leaves in all"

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

# Legalize the new buffers
detailed_placement

# Earliest, latest and mean rising arrival over clock pins
proc arrival_range {iterms} {
  set times [lmap iterm $iterms {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Put a gate at step k of DEMOD_GATE_STEPS, 0 being the gate alone: the
# step's gate cell, and its delay cells (a chain joined by +, the first on
# the clock net) between the clock net and the gate
proc set_gate_step {gate k} {
  upvar 1 block block db db core core site_height site_height gate_steps gate_steps gate_master gate_master
  set name [gate_tag $gate]_delay
  set step [expr {$k ? [lrange $gate_steps [expr {2 * $k - 2}] [expr {2 * $k - 1}]] : [list [$gate_master getName] none]}]
  lassign $step gate_cell delay_cells
  $gate swapMaster [$db findMaster $gate_cell]

  # Take the old chain out, from the gate up
  set clock_pin [$gate findITerm CLK]
  while {1} {
    set delay_net [$clock_pin getNet]
    set driver [$delay_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}* [[$driver getInst] getName]]} {
      break
    }
    set clock_net [[[$driver getInst] findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $delay_net
    $clock_pin connect $clock_net
  }

  # Put the new one in, each cell in front of the gate
  if {$delay_cells ne "none"} {
    lassign [$gate getLocation] x y
    set index 0
    foreach cell [split $delay_cells +] {
      set delay_net [add_buffer [expr {$index ? "${name}_$index" : $name}] $cell $x [expr {$y + $site_height}] [$clock_pin getNet]]
      $clock_pin disconnect
      $clock_pin connect $delay_net
      incr index
    }
  }
}

# Put a tree cell at step k of a list of slower cells
proc set_cell_step {name cells k} {
  upvar 1 block block db db levels levels
  set cell [expr {$k ? [lindex $cells [expr {$k - 1}]] : [lindex $levels 0]}]
  [$block findInst $name] swapMaster [$db findMaster $cell]
}

# Branches to balance: each quarter of the register tree, each inverter two
# levels above the leaves (the sixteenths and the gated trees' levels), with
# the registers below them, and each gate with its group
# Only the register tree's levels are slowed by smaller cells; a gated group
# is slowed at its gate, whose nets are short. Small inverters on the gated
# trees' levels drive wires of up to 0.8 mm, whose delay the placement
# estimate cannot foresee: after routing, with part of those wires on met1
# and met2, the groups so slowed came up to 0.44 ns later than the estimate
# (tap 4's products, run clean-ebe1aca).
set sixteenths [lmap name [dict get $level_cells 2] {
  expr {[string match core_clk_root_* $name]
        && [string match "*clkinv*" [[[$block findInst $name] getMaster] getName]] ? $name : [continue]}
}]
set branch_sinks {}
set ungated_pins {}
foreach leaf_net $leaf_nets {
  set leaf [$block findInst [regsub {_clock$} [$leaf_net getName] ""]]
  if {$leaf eq "NULL"} {
    continue
  }
  set sinks [net_sinks $leaf_net]
  set level [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
  if {[$level getName] in $sixteenths} {
    dict lappend branch_sinks [$level getName] {*}$sinks
  }
  if {[string match core_clk_root_* [$leaf getName]]} {
    set quarter [[[[$level findITerm A] getNet] getFirstOutput] getInst]
    dict lappend branch_sinks [$quarter getName] {*}$sinks
    lappend ungated_pins {*}$sinks
  }
}
foreach gate $clock_gates {
  dict set branch_sinks $gate [dict get $gate_sinks $gate]
}

# Clock pins of the read data registers of each SRAM gate
set read_clocks {}
foreach gate $sram_gates {
  dict set read_clocks $gate [lmap register [dict get $sram_registers $gate] {$register findITerm CLK}]
}

# Time the trees with wires estimated from the legal placement, which
# differed by up to 0.28 ns from the estimate before it on a tree with 20
# gates. The estimate gives a clock net no wire while its clock is ideal.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [arrival_range $ungated_pins] ungated_first latest
set floor [expr {$latest - $::env(DEMOD_CLOCK_BALANCE)}]
puts [format "clock_trees: registers %.3f to %.3f ns by the estimate, balance floor %.3f ns" $ungated_first $latest $floor]

# Slow each branch whose earliest sink comes more than DEMOD_CLOCK_BALANCE
# before the latest register, one step a round: the quarters first, then the
# cells two levels above the leaves, each taking the next of
# DEMOD_CLOCK_EARLY_CELLS, then the gates, each taking the next row of
# DEMOD_GATE_STEPS. Quarters and sixteenths over dense parts of the band
# carry less wire, and the gates' groups pass lighter stages than the
# registers. A step that takes a branch past the latest register is taken
# back, and the branch stays there for the rest of the pass; the second pass
# tries again (in run tree-r22a, where a branch stayed for good, the encode
# gate's group ended with no step 0.16 ns before the earliest register,
# though one step would have kept it inside). An SRAM gate aims at the mean
# clock of its read data registers instead, within DEMOD_SRAM_CLOCK_TOLERANCE, and
# takes back a step that passed it by more than it fell short. The phases
# run twice, since a slower cell has a smaller input and speeds up the cells
# beside it.
set early_cells $::env(DEMOD_CLOCK_EARLY_CELLS)
set gate_steps $::env(DEMOD_GATE_STEPS)
set tolerance $::env(DEMOD_SRAM_CLOCK_TOLERANCE)
set branch_step {}
set branch_miss {}
set settled {}
set phases [list quarters $quarters levels $sixteenths gates $clock_gates]
foreach {phase branches} [concat $phases $phases] {
  set moves {}
  set settled {}

  # Hold the gates to the registers as the cells above left them
  if {$phase eq "gates"} {
    set latest [lindex [arrival_range $ungated_pins] 1]
  }
  for {set round 1} {$round == 1 || [dict size $moves]} {incr round} {

    # Decide every step on one timing, since an edit leaves its net without
    # wire until the next estimate, and the side root's 0.35 pF of wire then
    # went missing for every group timed after it
    set moves {}
    foreach branch $branches {
      if {$branch in $settled} {
        continue
      }
      lassign [arrival_range [dict get $branch_sinks $branch]] first last mean
      set k [expr {[dict exists $branch_step $branch] ? [dict get $branch_step $branch] : 0}]
      set last_step [expr {$phase eq "gates" ? [llength $gate_steps] / 2 : [llength $early_cells]}]
      if {$branch in $sram_gates} {
        set target [lindex [arrival_range [dict get $read_clocks $branch]] 2]
        set early [expr {$mean < $target - $tolerance}]
        set past [expr {$mean > $target + $tolerance}]
        set miss [expr {abs($mean - $target)}]
      } else {
        set early [expr {$first < $floor}]
        set past [expr {$last > $latest}]
        set miss 0.0
      }
      if {$k && $past && $miss >= [dict get $branch_miss $branch]} {
        dict set moves $branch [expr {$k - 1}]
        lappend settled $branch
      } elseif {$early && $k < $last_step} {
        dict set moves $branch [expr {$k + 1}]
        dict set branch_miss $branch $miss
      }
    }

    # Apply the steps and time again
    dict for {branch k} $moves {
      if {$phase eq "gates"} {
        set_gate_step $branch $k
      } else {
        set_cell_step $branch $early_cells $k
      }
      dict set branch_step $branch $k
    }
    estimate_parasitics -placement
    puts "clock_trees: balance of the $phase, round $round, [dict size $moves] of [llength $branches] stepped"
  }
}

# Report the steps, and each gated group against the registers
lassign [arrival_range $ungated_pins] ungated_first ungated_last
puts [format "clock_trees: registers %.3f to %.3f ns after the balance" $ungated_first $ungated_last]
foreach {phase branches} [list quarters $quarters levels $sixteenths] {
  set slowed [lmap name $branches {expr {[dict exists $branch_step $name] && [dict get $branch_step $name] ? $name : [continue]}}]
  puts "clock_trees: [llength $slowed] of [llength $branches] $phase slowed"
}
foreach gate $clock_gates {
  lassign [arrival_range [dict get $gate_sinks $gate]] first last mean
  set k [expr {[dict exists $branch_step $gate] ? [dict get $branch_step $gate] : 0}]
  set step [expr {$k ? [string map {sky130_fd_sc_hd__ ""} [lrange $gate_steps [expr {2 * $k - 2}] [expr {2 * $k - 1}]]] : "none"}]
  if {$gate in $sram_gates} {
    set target [lindex [arrival_range [dict get $read_clocks $gate]] 2]
    puts [format "clock_trees: %s clk0 %.3f ns, read data registers %.3f ns (%+.3f), step %s" \
      [$gate getName] $mean $target [expr {$mean - $target}] $step]
  } else {
    puts [format "clock_trees: %s %.3f to %.3f ns%s, step %s" [$gate getName] $first $last \
      [expr {$first < $ungated_first || $last > $ungated_last ? " (outside)" : ""}] $step]
  }
}
unset_propagated_clock [all_clocks]

# Legalize the delay cells
detailed_placement

# Mark the tree do-not-touch, or the tree step clones each clock inverter beside its loads
foreach inst [$block getInsts] {
  if {[string match core_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# Fix the trees in place
foreach inst [$block getInsts] {
  if {[regexp {^(core_clk_|rx_fclk_.*_root)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Check that every clock pin hangs on a built branch or on a net that gets a tree
set hclk_net [[$block findBTerm hclk] getNet]
set cts_nets [list $fifo_net $hclk_net]

# List the output net of each clock gate on those nets as well, since the
# tree step builds no tree behind a gate whose net it is not given
for {set i 0} {$i < [llength $cts_nets]} {incr i} {
  foreach iterm [[lindex $cts_nets $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sky130_fd_sc_hd__*lclkp_*" [[$inst getMaster] getName]]} {
      lappend cts_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set quarter_nets [lmap name $quarters {$block findNet ${name}_clock}]
set delay_nets {}
foreach gate $clock_gates {
  set delay [$block findInst [gate_tag $gate]_delay]
  if {$delay ne "NULL"} {
    lappend delay_nets [[$gate findITerm CLK] getNet]
  }
}
set tree_nets [concat $leaf_nets $quarter_nets $delay_nets [list $root_net $side_net $mux_net $capture_net] $cts_nets]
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

# Let the tree step build the hclk and FIFO trees only
set tree_names [lmap tree_net $cts_nets {$tree_net getName}]
# Clusters of at most DEMOD_CTS_CLUSTER sinks within DEMOD_CTS_DIAMETER um,
# for sign-off's 150 ps clock-pin slew at the typical corner: the tool's own
# leaves of 14 hclk registers over 292 um read 216 ps in signoff-006567c.
# The net names go as one string, since the tool splits it at spaces and
# kept the braces of a Tcl list around the FIFO gates' names (CTS-0056).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(DEMOD_CTS_CLUSTER) -sink_clustering_max_diameter $::env(DEMOD_CTS_DIAMETER) \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets [join $tree_names]]
puts "clock_trees: trees on [join $tree_names]"
