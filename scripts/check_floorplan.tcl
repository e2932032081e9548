# Floorplan and scan checks

set failures 0
proc check {name condition {detail ""}} {
  upvar failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check: $name ... ok $detail"
  } else {
    puts "check: $name ... FAIL $detail"
    incr failures
  }
}
proc microns {value} {
  return [expr {double($value) / 1000.0}]
}

# Inputs
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
if {![info exists ::env(RESULTS_DIR)]} {
  puts "check: RESULTS_DIR is not set"
  exit 1
}
set placed $::env(RESULTS_DIR)/3_3_place_gp.odb
set synthesized $::env(RESULTS_DIR)/1_synth.odb
foreach file [list $config $placed $synthesized] {
  if {![file exists $file]} {
    puts "check: missing input $file"
    exit 1
  }
}

# Read the flow settings
set text [read [open $config]]
regsub -all {\\\n} $text " " text
foreach line [split $text "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set setting($name) $value
  }
}
foreach name {DEMOD_UTILIZATION DEMOD_ASPECT DEMOD_KEEPOUT DEMOD_MACRO_GAP DEMOD_EDGE_CHANNEL DEMOD_MACROS DEMOD_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists setting($name)]} {
    puts "check: $config does not set $name"
    exit 1
  }
}
puts "check: settings from $config, layout from $placed"

# Settings against the plan
check "utilization target 45%" {$setting(DEMOD_UTILIZATION) == 0.45} "($setting(DEMOD_UTILIZATION))"
check "aspect ratio 1.5" {$setting(DEMOD_ASPECT) == 1.5} "($setting(DEMOD_ASPECT))"
check "keep-out 180 x 140 um" {[string equal [join $setting(DEMOD_KEEPOUT)] "180 140"]} "($setting(DEMOD_KEEPOUT))"
check "macro gap at least 60 um" {$setting(DEMOD_MACRO_GAP) >= 60} "($setting(DEMOD_MACRO_GAP))"
set channel $setting(DEMOD_EDGE_CHANNEL)
check "routing channel at the core edges at least 10 um" {$channel >= 10} "($channel)"
check "signal routing met1 to met4" {$setting(MIN_ROUTING_LAYER) eq "met1" && $setting(MAX_ROUTING_LAYER) eq "met4"} \
  "($setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER))"
check "scan chains 0-5 core_clk, 6 rx_fclk, 7 hclk" {[join $setting(DEMOD_SCAN_CHAINS)] eq "core_clk 6 rx_fclk 1 hclk 1"} \
  "($setting(DEMOD_SCAN_CHAINS))"
set plan {sample_buffer_0 north MY metric_buffer_0 north R0 metric_buffer_1 north R0
          sample_buffer_1 south R180 tap_store south R180 metric_buffer_2 south MX metric_buffer_3 south MX}
foreach entry $setting(DEMOD_MACROS) {
  lassign [split $entry :] role key orient
  set configured($role) [list $key $orient]
}
foreach {role row orient} $plan {
  set ok [expr {[info exists configured($role)] && [lindex $configured($role) 1] eq $orient}]
  check "setting: $role orientation $orient" $ok "([expr {[info exists configured($role)] ? [lindex $configured($role) 1] : "missing"}])"
}

# Synthesized area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDatabase_destroy $synth_db

# Placed design
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Keep-out: hard placement blockage and met1-met3 obstructions, centred on the west edge
lassign $setting(DEMOD_KEEPOUT) keepout_width keepout_height
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set keepout [list [microns [$die xMin]] [expr {$middle_y - $keepout_height / 2}] \
  [expr {[microns [$die xMin]] + $keepout_width}] [expr {$middle_y + $keepout_height / 2}]]
proc same_box {box expected} {
  foreach value [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] want $expected {
    if {abs($value - $want) > 0.5} {
      return 0
    }
  }
  return 1
}
set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [same_box [$blockage getBBox] $keepout]} {
    incr hard
  }
}
check "keep-out placement blockage at $keepout" {$hard == 1}
foreach layer {met1 met2 met3} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [same_box $box $keepout]} {
      incr found
    }
  }
  check "keep-out routing blockage on $layer" {$found == 1}
}
# Count cells in the keep-out on a legalised placement when one is given:
# global placement may leave a cell's centre a few microns over the
# blockage's edge, which legalisation then clears (3 cells, up to 3.7 um
# inside, in the global placement of commit 82f2748, and none once it was
# legalised)
set keepout_block $block
if {[info exists ::env(CHECK_KEEPOUT_ODB)]} {
  if {![file exists $::env(CHECK_KEEPOUT_ODB)]} {
    puts "check: missing input $::env(CHECK_KEEPOUT_ODB)"
    exit 1
  }
  set keepout_db [odb::dbDatabase_create]
  odb::read_db $keepout_db $::env(CHECK_KEEPOUT_ODB)
  set keepout_block [[$keepout_db getChip] getBlock]
  puts "check: cells in the keep-out counted on $::env(CHECK_KEEPOUT_ODB)"
}
set inside 0
foreach inst [$keepout_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x > [lindex $keepout 0] && $x < [lindex $keepout 2] && $y > [lindex $keepout 1] && $y < [lindex $keepout 3]} {
      incr inside
    }
  }
}
check "no cells in the keep-out" {$inside == 0} "($inside)"

# Utilization as the floorplan counts it
set keepout_core [expr {([lindex $keepout 2] - $core_x0) * $keepout_height}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_core)}]
check "floorplan utilization 45% within 1 point" {abs($utilization - 45) <= 1.0} [format "(%.2f%%)" $utilization]
check "core width 1.5 x height within 0.5%" {abs($core_width / $core_height - 1.5) <= 0.0075} \
  [format "(%.2f x %.2f um)" $core_width $core_height]

# Macro rows, orientations, order and gaps
set row_height 2.72
foreach entry $setting(DEMOD_MACROS) {
  lassign [split $entry :] role key orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${key}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    check "$role found as *${key}*" 0 "([llength $found] matches)"
    continue
  }
  set box [[lindex $found 0] getBBox]
  set macro($role) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [[lindex $found 0] getOrient]]
}
foreach {role row orient} $plan {
  if {![info exists macro($role)]} {
    check "$role placed" 0
    continue
  }
  lassign $macro($role) x0 y0 x1 y1 placed_orient
  check "$role orientation $orient" {$placed_orient eq $orient} "($placed_orient)"
  if {$row eq "north"} {
    check "$role routing channel to the north edge" {$core_y1 - $y1 >= $channel && $core_y1 - $y1 < $channel + 6.9} [format "(%.2f um)" [expr {$core_y1 - $y1}]]
  } else {
    check "$role routing channel to the south edge" {$y0 - $core_y0 >= $channel} [format "(%.2f um)" [expr {$y0 - $core_y0}]]
  }
  set offset [expr {round(1000 * fmod($y1, 6.9)) / 1000.0}]
  check "$role top edge 0.8-1.5 um above the 6.9 um grid" {$offset >= 0.8 && $offset <= 1.5} [format "(%.2f)" $offset]
}
if {[array size macro] == 7} {
  check "sample buffers at the west corners, one channel in" {abs([lindex $macro(sample_buffer_0) 0] - $core_x0 - $channel) < 0.01 && abs([lindex $macro(sample_buffer_1) 0] - $core_x0 - $channel) < 0.01}
  check "metric buffers 1 and 3 at the east end, one channel in" {abs($core_x1 - [lindex $macro(metric_buffer_1) 2] - $channel) < 0.01 && abs($core_x1 - [lindex $macro(metric_buffer_3) 2] - $channel) < 0.01}
  foreach {west east} {sample_buffer_0 metric_buffer_0 metric_buffer_0 metric_buffer_1 sample_buffer_1 tap_store tap_store metric_buffer_2 metric_buffer_2 metric_buffer_3} {
    set width [expr {[lindex $macro($east) 0] - [lindex $macro($west) 2]}]
    check "gap from $west to $east at least 60 um" {$width >= 60} [format "(%.2f um)" $width]
  }
}

# Pin sides and the west order
proc pin_box {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return {}
}
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    rx_rst_n { set side south }
    rx_* { set side west }
    dec_* { set side east }
    h* - irq { set side north }
    default { set side south }
  }
  set box [pin_box $name]
  if {![llength $box]} {
    lappend wrong "$name unplaced"
    continue
  }
  lassign $box x0 y0 x1 y1
  set on [dict create west [expr {$x0 < 0.01}] east [expr {$x1 > $die_x1 - 0.01}] south [expr {$y0 < 0.01}] north [expr {$y1 > $die_y1 - 0.01}]]
  if {![dict get $on $side]} {
    lappend wrong "$name not on the $side edge"
  }
}
check "every port on its edge" {![llength $wrong]} [join [lrange $wrong 0 9] ", "]
set west_order {}
foreach name [list {rx_data[0]} {rx_data[1]} {rx_data[2]} {rx_data[3]} {rx_data[4]} rx_fclk {rx_data[5]} {rx_data[6]} {rx_data[7]} {rx_data[8]} {rx_data[9]}] {
  set box [pin_box $name]
  lappend west_order [list $name [expr {[llength $box] ? [lindex $box 1] : -1}]]
}
set sorted [lmap entry [lsort -real -index 1 $west_order] {lindex $entry 0}]
check "west pins going north: rx_data\[0..4\], rx_fclk, rx_data\[5..9\]" {$sorted eq [lmap entry $west_order {lindex $entry 0}]}
set below 1
set above 1
foreach entry $west_order {
  lassign $entry name y
  if {[lsearch -exact {rx_data[5] rx_data[6] rx_data[7] rx_data[8] rx_data[9]} $name] >= 0} {
    set above [expr {$above && $y > [lindex $keepout 3]}]
  } else {
    set below [expr {$below && $y >= 0 && $y < [lindex $keepout 1]}]
  }
}
check "rx_fclk and lanes 0-4 south of the keep-out, lanes 5-9 north of it" {$below && $above}
if {[array size macro] == 7} {
  set clock_box [pin_box core_clk]
  set gap_middle [expr {([lindex $macro(tap_store) 2] + [lindex $macro(metric_buffer_2) 0]) / 2}]
  check "core_clk in the middle of the south gap" {[llength $clock_box] && abs([lindex $clock_box 0] - $gap_middle) < 5} \
    [format "(gap middle %.1f um)" $gap_middle]
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match h* $name] || $name eq "irq"} {
      set box [pin_box $name]
      if {[lindex $box 0] < [lindex $macro(sample_buffer_0) 2] || [lindex $box 2] > [lindex $macro(metric_buffer_0) 0]} {
        lappend outside $name
      }
    }
    if {[string match dec_* $name]} {
      set box [pin_box $name]
      if {[lindex $box 1] < [lindex $macro(metric_buffer_3) 3] || [lindex $box 3] > [lindex $macro(metric_buffer_1) 1]} {
        lappend outside $name
      }
    }
  }
  check "AHB pins in the north gap, decoder pins on the central band" {![llength $outside]} [join [lrange $outside 0 9] ", "]
}

# Power grid layers: met1 rails, met4 stripes clear of the keep-out, met5 straps
set layers {}
set met4_in_keepout 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # Skip vias and the fill inside via stacks
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr layers $layer
      lassign $keepout x0 y0 x1 y1
      if {$layer eq "met4" && [microns [$wire xMin]] < $x1 - 0.001 && [microns [$wire xMax]] > $x0 + 0.001 \
          && [microns [$wire yMin]] < $y1 - 0.001 && [microns [$wire yMax]] > $y0 + 0.001} {
        incr met4_in_keepout
      }
    }
  }
}
check "supply wires on met1, met4 and met5 only" {[lsort [dict keys $layers]] eq {met1 met4 met5}} "([lsort [dict keys $layers]])"
check "met4 stripes stop at the keep-out" {$met4_in_keepout == 0} "($met4_in_keepout)"

# Scan: every flop a scan flop, then chains traced from scan_in to scan_out
set chain_clocks {}
foreach {clock count} $setting(DEMOD_SCAN_CHAINS) {
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_clocks $clock
  }
}
set clock_ports [lsort -unique $chain_clocks]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_[0-9]+$} $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_[0-9]+$} $master]} {
    lappend plain_flops $inst
  }
}
check "every flop is a scan flop" {[llength $plain_flops] == 0 && [llength $scan_flops] > 0} \
  "([llength $scan_flops] scan, [llength $plain_flops] plain)"
set ports_ok 1
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  if {[$block findBTerm "scan_in\[$index\]"] eq "NULL" || [$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    set ports_ok 0
  }
}
check "scan ports for [llength $chain_clocks] chains" {$ports_ok}

proc clock_sources {net inverted depth} {
  upvar clock_ports clock_ports
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df|__dl[xr]} $master]} {
      continue
    }
    set next [expr {[regexp {__(clk)?inv|__mux2i} $master] ? 1 - $inverted : $inverted}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {GATE SCE S}} {
        lappend found {*}[clock_sources [$input getNet] $next [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
proc domain_of {inst} {
  upvar clock_ports clock_ports
  set pin [$inst findITerm CLK]
  set inverted 0
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set inverted 1
  }
  set sources [clock_sources [$pin getNet] $inverted 0]
  set names [lsort -unique [lmap source $sources {lindex $source 0}]]
  set domain [lindex $names 0]
  foreach name $names {
    if {$name ne "core_clk"} {
      set domain $name
    }
  }
  return [list $domain [lindex [lsearch -inline -index 0 $sources $domain] 1]]
}

# Follow a scan net through buffers to the next SCD pins or to a port
proc next_loads {net depth} {
  set loads {}
  if {$depth > 20} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {__(clk)?buf|__dlygate} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "check: chains not stitched yet, the chain assignment above stands for them"
} else {
  set member {}
  for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set clock [lindex $chain_clocks $index]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set end ""
    set problems {}
    while {$net ne "NULL"} {
      set loads [next_loads $net 0]
      set flop_loads [lsearch -all -inline -index 0 $loads flop]
      set port_loads [lsearch -all -inline -index 0 $loads port]
      if {[llength $port_loads]} {
        set end [lindex $port_loads 0 1]
      }
      if {[llength $flop_loads] != 1} {
        if {[llength $flop_loads] > 1} {
          lappend problems "a scan net feeds [llength $flop_loads] flops"
        }
        break
      }
      set flop [lindex $flop_loads 0 1]
      if {[dict exists $member $flop]} {
        lappend problems "[$flop getName] reached twice"
        break
      }
      dict set member $flop $index
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend problems "ends at '$end', not scan_out\[$index\]"
    }
    set foreign 0
    set edges {}
    foreach flop $flops {
      lassign [domain_of $flop] domain edge
      if {$domain ne $clock} {
        incr foreign
      }
      lappend edges $edge
    }
    if {$foreign} {
      lappend problems "$foreign flops outside $clock"
    }
    set first_rising [lsearch $edges 0]
    if {$first_rising >= 0 && [lsearch [lrange $edges $first_rising end] 1] >= 0} {
      lappend problems "a falling-edge flop follows a rising-edge one"
    }
    if {[llength $flops] && [regexp {(^|\.)stage1} [[lindex $flops end] getName]]} {
      lappend problems "ends on a synchronizer's first stage"
    }
    if {[llength $flops] && [[lindex $flops end] findITerm RESET_B] eq "NULL" && [[lindex $flops end] findITerm SET_B] eq "NULL"} {
      lappend problems "ends on a flop without reset"
    }
    set falling [llength [lsearch -all $edges 1]]
    check "chain $index on $clock" {![llength $problems] && [llength $flops] > 0} \
      "([llength $flops] flops, $falling falling at the head) [join $problems {, }]"
  }
  set loose [expr {[llength $scan_flops] - [dict size $member]}]
  check "every scan flop in one chain" {$loose == 0} "($loose outside)"
}

if {$failures} {
  puts "check: $failures floorplan and scan checks failed"
  exit 1
}
puts "check: floorplan and scan targets met"
