# One timing corner

proc say {text} {
  puts "$::report: $text"
}

proc fail {text} {
  puts "$::report: FAIL, $text"
  exit 1
}

proc limit {name default} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : $default}]
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name is '$value', not a positive number of ns"
  }
  return $value
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Transitions at a clock pin that the setup checks use, or that launch Q
proc active_transitions {vertex} {
  set checked {}
  set launching {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [[lindex [$edge timing_arcs] 0] from_edge_name]
    switch -- [$edge role] {
      setup { lappend checked $from }
      "Reg Clk to Q" - "Latch En to Q" { lappend launching $from }
    }
  }
  $edges finish
  return [lsort -unique [expr {[llength $checked] ? $checked : $launching}]]
}

# Latency of the active edge at a clock pin, as {source_edge early late} for
# each edge of the clock that reaches it. An ideal clock has no latency.
proc clock_latency {pin clock_name} {
  set clock [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition [active_transitions $vertex] {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark]} {
          continue
        }
        if {$name ne $clock_name} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [ns [expr {[$path arrival] - [$clock time $source]}]]
        if {![$clock is_propagated]} {
          set time 0.0
        }
        dict lappend found $source $time
      }
      $paths finish
    }
  }
  set result {}
  dict for {source times} $found {
    lappend result [list $source [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

# Sequential input pins reached from a net through combinational cells
proc sequential_loads {net depth} {
  if {$net eq "NULL" || $depth > 12} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend found {*}[sequential_loads [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Converter capture flops, as lane -> edge -> {instance data_pin clock_pin}
proc capture_flops {} {
  set block [ord::get_db_block]
  set flops {}
  set problems {}
  for {set lane 0} {$lane < 10} {incr lane} {
    set port "rx_data\[$lane\]"
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "port $port not found"
    }
    set reached {rise {} fall {}}
    foreach iterm [sequential_loads [$bterm getNet] 0] {
      set name [[$iterm getInst] getName]
      set data_pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
      set clock_pin [get_pins -of_objects [sta::find_instance $name] -filter is_register_clock]
      if {[llength $clock_pin] != 1} {
        lappend problems "$port reaches $name, which has [llength $clock_pin] register clock pins"
        continue
      }
      set edges [clock_latency $clock_pin rx_fclk]
      if {[llength $edges] != 1} {
        lappend problems "$port reaches $name, clocked by [llength $edges] edges of rx_fclk"
        continue
      }
      dict lappend reached [lindex $edges 0 0] [list $name $data_pin $clock_pin]
    }
    foreach edge {rise fall} {
      set count [llength [dict get $reached $edge]]
      if {$count != 1} {
        lappend problems "$port reaches $count $edge-edge flops, not one"
        continue
      }
      dict set flops $lane $edge [lindex [dict get $reached $edge] 0]
    }
  }
  if {[llength $problems]} {
    fail "capture flops not found: [join $problems {; }]"
  }
  return $flops
}

# Inputs
foreach name {TIMING_ODB TIMING_SDC TIMING_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(TIMING_CORNER)
if {$corner ni {slow fast}} {
  fail "TIMING_CORNER is '$corner', not slow or fast"
}
set libs_name TIMING_[string toupper $corner]_LIBS
set spef_name TIMING_[string toupper $corner]_SPEF
if {![info exists ::env($libs_name)] || ![llength $::env($libs_name)]} {
  fail "$libs_name is not set"
}
set spef [expr {[info exists ::env($spef_name)] ? [string trim $::env($spef_name)] : ""}]
foreach file [concat [list $::env(TIMING_ODB)] $::env(TIMING_SDC) $::env($libs_name) $spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Read the corner's Liberty and the database
say "corner $corner"
foreach lib $::env($libs_name) {
  say "reading $lib"
  if {[catch {read_liberty $lib} message]} {
    fail "corner $corner: $lib can't be read ($message)"
  }
}
say "reading $::env(TIMING_ODB)"
if {[catch {read_db $::env(TIMING_ODB)} message]} {
  fail "$::env(TIMING_ODB) can't be read ($message)"
}
set block [ord::get_db_block]

# Every master with signal pins needs a Liberty cell, or its arcs drop out of timing
set unmapped {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend unmapped [$master getName]
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $unmapped} {
    dict set used $master 1
  }
}
if {[dict size $used]} {
  fail "corner $corner: no Liberty cell for [join [dict keys $used] {, }]"
}

# Clock tree
set clock_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr clock_buffers
  }
}
set ::clock_tree_built [expr {$clock_buffers > 0}]

# Read the constraints in func mode, with test_mode and scan_en held low
set ::env(SIGNOFF_MODE) 1
foreach sdc $::env(TIMING_SDC) {
  say "reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    fail "$sdc can't be read ($message)"
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  say "clock tree of $clock_buffers buffers, clocks propagated"
} else {
  say "no clock tree in the database, clocks ideal"
}

# Parasitics
if {$spef ne ""} {
  say "reading $spef"
  if {[catch {read_spef $spef} message]} {
    fail "$spef can't be read ($message)"
  }
  set parasitics "from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
say "parasitics $parasitics"
sta::worst_slack_cmd max
sta::worst_slack_cmd min
