# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chain clocks, in scan_in order
set chain_clocks {}
foreach {clock count} $::env(DEMOD_SCAN_CHAINS) {
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_clocks $clock
  }
}
# Hooks run inside a procedure, so the tracer's tables are global
global clock_ports traced
set clock_ports [lsort -unique $chain_clocks]
array unset traced

# Trace a clock net back to the clock ports, counting inversions on the way
proc clock_sources {net inverted depth} {
  global clock_ports traced
  if {$net eq "NULL" || $depth > 40} {
    return {}
  }
  if {[info exists traced($net,$inverted)]} {
    return $traced($net,$inverted)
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
    if {[regexp {__(clk)?inv|__mux2i} $master]} {
      set next [expr {1 - $inverted}]
    } else {
      set next $inverted
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] ni {GATE SCE S}} {
        lappend found {*}[clock_sources [$input getNet] $next [expr {$depth + 1}]]
      }
    }
  }
  set traced($net,$inverted) [lsort -unique $found]
  return $traced($net,$inverted)
}

# Sort flops into bands of 20 um, alternating direction, from south to north
proc serpentine {flops {reverse 0}} {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set band [expr {[$box yMin] / 20000}]
    set along [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
    lappend keyed [list $band $along $flop]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  if {$reverse} {
    return [lreverse $ordered]
  }
  return $ordered
}

# Domain and edge of every scan flop
foreach clock $clock_ports {
  set rising($clock) {}
  set falling($clock) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_[0-9]+$} $master]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set inverted 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set inverted 1
  }
  set sources [clock_sources [$clock_pin getNet] $inverted 0]
  if {![llength $sources]} {
    utl::error FLW 930 "scan_stitch: no clock port reaches [$inst getName]"
  }
  # Behind the test clock mux the functional clock names the domain
  set names [lsort -unique [lmap source $sources {lindex $source 0}]]
  set domain [lindex $names 0]
  foreach name $names {
    if {$name ne "core_clk"} {
      set domain $name
    }
  }
  set edge [lindex [lsearch -inline -index 0 $sources $domain] 1]
  if {$edge} {
    lappend falling($domain) $inst
  } else {
    lappend rising($domain) $inst
  }
}

# Split each domain by location into its chains
set chains {}
foreach clock $clock_ports {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set flops [concat $falling($clock) $rising($clock)]
  puts "scan_stitch: $clock has [llength $rising($clock)] rising and [llength $falling($clock)] falling flops for $count chains"
  if {[llength $flops] < $count} {
    utl::error FLW 931 "scan_stitch: $clock has too few flops for $count chains"
  }
  if {$count == 1} {
    # Falling-edge flops lead, so that a shift never passes a bit through two flops
    set order($clock) [list [concat [serpentine $falling($clock)] [serpentine $rising($clock)]]]
    continue
  }
  if {[llength $falling($clock)]} {
    utl::error FLW 932 "scan_stitch: $clock has falling-edge flops but $count chains"
  }
  # Vertical slices of equal count, each walked up its west half and down its east half
  set by_x [lmap entry [lsort -integer -index 0 [lmap flop $flops {list [[$flop getBBox] xMin] $flop}]] {lindex $entry 1}]
  set order($clock) {}
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * [llength $by_x] / $count}]
    set last [expr {($slice + 1) * [llength $by_x] / $count - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    lappend order($clock) [concat [serpentine [lrange $members 0 [expr {$half - 1}]]] \
      [serpentine [lrange $members $half end] 1]]
  }
}

# Nets to and from the scan ports
proc port_net {name} {
  upvar block block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 933 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  upvar block block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Stitch each chain
set index 0
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
foreach clock $chain_clocks {
  if {![info exists taken($clock)]} {
    set taken($clock) 0
  }
  set flops [lindex $order($clock) $taken($clock)]
  incr taken($clock)

  # End the chain on a flop with an asynchronous reset or set, never on a synchronizer's first stage
  # A flop without one can load SRAM data in every cycle, so scan_out would stay unknown after reset.
  set tail_index -1
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    set candidate [lindex $flops $i]
    set has_reset [expr {[$candidate findITerm RESET_B] ne "NULL" || [$candidate findITerm SET_B] ne "NULL"}]
    if {$has_reset && ![regexp {(^|\.)stage1} [$candidate getName]]} {
      set tail_index $i
      break
    }
  }
  if {$tail_index < 0} {
    utl::error FLW 934 "scan_stitch: chain $index has no flop with a reset to end on"
  }
  set tail [lindex $flops $tail_index]
  set flops [lreplace $flops $tail_index $tail_index]
  lappend flops $tail

  # Chain input, through the port buffer if there is one
  set in_net [port_net "scan_in\[$index\]"]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      set in_net [output_net [$iterm getInst]]
      break
    }
  }
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  # Chain output: find the tie that holds the port low, through any port buffers
  set out_net [port_net "scan_out\[$index\]"]
  set load {}
  while {1} {
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[string match *conb* $driver_master]} {
      $driver disconnect
      set used 0
      foreach pin [$driver_inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver_inst
      }
      break
    }
    if {![string match *buf* $driver_master]} {
      utl::error FLW 934 "scan_stitch: scan_out\[$index\] is driven by $driver_master"
    }
    set load [$driver_inst findITerm A]
    set out_net [$load getNet]
  }
  if {$load ne ""} {
    $load disconnect
    $load connect $previous
  } else {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  puts "scan_stitch: chain $index on $clock, [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
  incr index
}

# Connect the supplies of the new drivers and of the placer's buffers
global_connect
