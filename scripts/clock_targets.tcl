# Clock tree targets

set report clock_targets
set script_dir [file dirname [info script]]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

try {
  source [file join $script_dir load_corner.tcl]
  set core_insertion_limit [limit CORE_INSERTION_LIMIT 3.5]
  set core_skew_limit [limit CORE_SKEW_LIMIT 0.6]
  set rx_insertion_limit [limit RX_INSERTION_LIMIT 3.0]
  set rx_skew_limit [limit RX_SKEW_LIMIT 0.5]

  # Utilization target from the flow settings
  set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
  if {![file readable $config]} {
    fail "missing input $config"
  }
  set target ""
  foreach line [split [read [set channel [open $config]]] "\n"] {
    regexp {^\s*(?:export\s+)?DEMOD_UTILIZATION\s*\??=\s*(\S+)\s*$} $line -> target
  }
  close $channel
  if {![string is double -strict $target]} {
    fail "$config does not set DEMOD_UTILIZATION"
  }

  # Cell and macro area; fill and decap cells (class CORE SPACER) fill the
  # rows after routing and are not counted, as the floorplan does not count them
  set cell_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }

  # Keep-out: the hard placement blockage on the west die edge, counted inside the core
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([microns [$box xMin]] - [microns [$die xMin]]) < 0.5} {
      lappend keepouts $box
    }
  }
  if {[llength $keepouts] != 1} {
    fail "[llength $keepouts] hard placement blockages on the west die edge, not one"
  }
  set box [lindex $keepouts 0]
  set keepout_width [expr {[microns [expr {min([$box xMax], [$core xMax])}]] - [microns [expr {max([$box xMin], [$core xMin])}]]}]
  set keepout_height [expr {[microns [expr {min([$box yMax], [$core yMax])}]] - [microns [expr {max([$box yMin], [$core yMin])}]]}]
  set keepout_area [expr {max(0.0, $keepout_width) * max(0.0, $keepout_height)}]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]

  # Clocks and ports
  foreach name {core_clk rx_fclk} {
    if {![llength [get_ports -quiet $name]]} {
      fail "port $name not found"
    }
    if {[sta::find_clock $name] eq "NULL"} {
      fail "clock $name not found"
    }
  }
  if {!$::clock_tree_built} {
    fail [format "no clock tree in %s, so insertion delay and skew can't be measured (utilization %.2f%%)" \
      $::env(TIMING_ODB) $utilization]
  }

  # Latency of every core_clk sink, flops and SRAM clock pins
  say "measuring core_clk latency at every sink"
  set flop_sinks {}
  set sram_sinks {}
  set missed {}
  set tied 0
  foreach pin [all_registers -clock_pins] {
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    set latency [clock_latency $pin core_clk]
    if {![llength $latency]} {
      if {$macro && [sta::pin_sim_logic_value $pin] in {0 1}} {
        incr tied
      } elseif {$macro} {
        lappend missed [get_full_name $pin]
      }
      continue
    }
    if {[llength $latency] != 1} {
      fail "both edges of core_clk reach [get_full_name $pin]"
    }
    lappend [expr {$macro ? "sram_sinks" : "flop_sinks"}] [list [get_full_name $pin] [lindex $latency 0 2]]
  }
  if {[llength $missed]} {
    fail "core_clk does not reach SRAM clock pins [join $missed {, }]"
  }
  if {![llength $flop_sinks] || ![llength $sram_sinks]} {
    fail "core_clk reaches [llength $flop_sinks] flops and [llength $sram_sinks] SRAM clock pins"
  }
  set core_sinks [lsort -real -index 1 [concat $flop_sinks $sram_sinks]]
  set core_first [lindex $core_sinks 0]
  set core_last [lindex $core_sinks end]
  set core_insertion [lindex $core_last 1]
  set core_skew [expr {[lindex $core_last 1] - [lindex $core_first 1]}]
  set sram_sorted [lsort -real -index 1 $sram_sinks]
  say [format "core_clk: %d flops, %d SRAM clock pins (%d more tied off), SRAM latency %.3f to %.3f ns" \
    [llength $flop_sinks] [llength $sram_sinks] $tied [lindex $sram_sorted 0 1] [lindex $sram_sorted end 1]]
  say [format "core_clk: earliest %.3f ns at %s" [lindex $core_first 1] [lindex $core_first 0]]
  say [format "core_clk: latest %.3f ns at %s" [lindex $core_last 1] [lindex $core_last 0]]

  # Latency of the converter capture flops
  say "measuring rx_fclk latency at the capture flops"
  set rx_sinks {}
  dict for {lane edges} [capture_flops] {
    dict for {edge flop} $edges {
      set clock_pin [lindex $flop 2]
      set latency [clock_latency $clock_pin rx_fclk]
      lappend rx_sinks [list [get_full_name $clock_pin] [lindex $latency 0 2]]
    }
  }
  set rx_sinks [lsort -real -index 1 $rx_sinks]
  set rx_insertion [lindex $rx_sinks end 1]
  set rx_skew [expr {[lindex $rx_sinks end 1] - [lindex $rx_sinks 0 1]}]
  say [format "rx_fclk: %d capture flops, earliest %.3f ns at %s" [llength $rx_sinks] [lindex $rx_sinks 0 1] [lindex $rx_sinks 0 0]]
  say [format "rx_fclk: latest %.3f ns at %s" [lindex $rx_sinks end 1] [lindex $rx_sinks end 0]]

  # Results
  puts ""
  say "corner $corner, parasitics $parasitics, latency is the late arrival of each sink's active edge"
  say "insertion = latest sink, skew = latest - earliest sink"
  say [format "%-22s %10s %10s  %s" figure value limit result]
  set over 0
  foreach {figure value limit_value} [list \
      "core_clk insertion" $core_insertion $core_insertion_limit \
      "core_clk skew" $core_skew $core_skew_limit \
      "rx_fclk insertion" $rx_insertion $rx_insertion_limit \
      "rx_fclk skew" $rx_skew $rx_skew_limit] {
    set ok [expr {$value <= $limit_value}]
    if {!$ok} {
      incr over
    }
    say [format "%-22s %7.3f ns %7.3f ns  %s" $figure $value $limit_value [expr {$ok ? "ok" : "FAIL"}]]
  }
  say [format "%-22s %9.2f%% %9.0f%%  %s" utilization $utilization [expr {100 * $target}] "starting target, no limit"]
  say [format "utilization = (cells %.0f + macros %.0f um2) / (core %.0f - keep-out %.0f um2); fill and decap %.0f um2 not counted" \
    $cell_area $macro_area $core_area $keepout_area $fill_area]
  puts ""
} on error {message} {
  puts "$report: FAIL, error: $message"
  exit 1
}

if {$over} {
  fail "$over of 4 clock figures over their limits at the $corner corner"
}
say "PASS, clock tree targets met at the $corner corner"
