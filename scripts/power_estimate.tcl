# Workload power estimate

proc say {text} {
  puts "power_estimate: $text"
  flush stdout
}

proc fail {text} {
  puts "power_estimate: FAIL, $text"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Write the netlist without the cells that have no function
proc write_netlist {} {
  set database [need POWER_ODB]
  if {[catch {read_db $database} message]} {
    fail "$database can't be read ($message)"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$database has no block"
  }
  set kept 0
  set dropped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs} {
      incr kept
    } else {
      dict incr dropped [$master getName]
    }
  }
  set counts {}
  dict for {name count} $dropped {
    lappend counts "$count [string map {sky130_fd_sc_hd__ {}} $name]"
  }
  say "[$block getName]: $kept cells with a function, dropped [join $counts {, }]"
  write_verilog -remove_cells [dict keys $dropped] [need POWER_NETLIST]
}

# Estimate the workload power of the database
proc estimate_power {} {
  set database [need POWER_ODB]
  set activity [need POWER_ACTIVITY]
  set outdir [need POWER_OUTDIR]
  set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
  set sram_mw [need POWER_SRAM_MW]

  # Read the typical corner
  foreach lib [need POWER_LIBS] {
    if {![file readable $lib]} {
      fail "missing Liberty $lib"
    }
    if {[catch {read_liberty $lib} message]} {
      fail "$lib can't be read ($message)"
    }
  }
  if {[catch {read_db $database} message]} {
    fail "$database can't be read ($message)"
  }
  set block [ord::get_db_block]

  # Check that every cell with outputs has a Liberty cell
  set unmapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[sta::find_liberty_cell [$master getName]] ne "NULL"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] in {OUTPUT INOUT}} {
        dict incr unmapped [$master getName]
        break
      }
    }
  }
  if {[dict size $unmapped]} {
    fail "no Liberty cell for [join [dict keys $unmapped] {, }]"
  }

  # Read or estimate the parasitics
  if {$spef ne ""} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    sta::set_path_divider $divider
    if {[catch {read_spef $spef} message]} {
      fail "$spef can't be read ($message)"
    }
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
      fail "no parasitic annotation count after reading $spef"
    }
    set nets [llength [get_nets *]]
    # Unused outputs such as spare cells, tie cells and the second SRAM port keep no parasitics
    if {$unannotated > 0.05 * $nets} {
      fail "$spef leaves $unannotated of $nets nets without parasitics: is it this database's?"
    }
    say "$unannotated drivers of $nets nets have no parasitics"
    set parasitics "read from [file tail $spef]"
  } else {
    source [need POWER_RC]
    if {[catch {estimate_parasitics -placement} message]} {
      fail "parasitics can't be estimated ($message)"
    }
    set parasitics "estimated from placement"
  }
  say "parasitics $parasitics"

  # Set the port drivers and loads of the func mode
  set port_commands 0
  set sdc [need POWER_SDC]
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      if {[catch {eval $line} message]} {
        fail "$sdc: '$line' failed ($message)"
      }
      incr port_commands
    }
  }
  close $file
  if {$port_commands == 0} {
    fail "$sdc sets no port drivers or loads"
  }
  say "$port_commands port driver and load settings from [file tail $sdc]"

  # Create the workload clocks
  set tree 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      incr tree
    }
  }
  foreach {name period} [need POWER_CLOCKS] {
    create_clock -name $name -period $period [get_ports $name]
  }
  if {$tree} {
    set_propagated_clock [all_clocks]
    say "clocks [join [need POWER_CLOCKS] { }], propagated through a tree of $tree buffers"
  } else {
    say "clocks [join [need POWER_CLOCKS] { }], ideal: the database has no clock tree, so the tree's own power is missing"
  }

  # Classify the cells: a clock cell drives only clock nets
  set classes {}
  set srams 0
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match sky130_sram_* [$cell name]]} {
      dict set classes $name macro
      incr srams
      continue
    }
    set outputs 0
    set clocked 0
    set registers 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        incr outputs
        if {[llength [get_property $pin clocks]]} {
          incr clocked
        }
      } elseif {[get_property $pin is_register_clock]} {
        incr registers
      }
    }
    if {$outputs && $outputs == $clocked} {
      dict set classes $name clock
    } elseif {$registers} {
      dict set classes $name sequential
    } else {
      dict set classes $name combinational
    }
  }

  # Give the clock pins a transition in place of the missing tree
  # Without it they would see the slew of one unbuffered net to every sink.
  if {!$tree} {
    set slew [need POWER_IDEAL_SLEW]
    set sinks {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
        lappend sinks $pin
      }
    }
    set_assigned_transition $slew $sinks
    say "[llength $sinks] clock pins take a $slew ns transition in place of the tree"
  }

  # Drop the clocks again. A pin in a clock network takes two transitions a
  # period whatever activity it is given, which would hide the clock gating.
  delete_clock [all_clocks]

  # Apply the simulated activity
  set file [open $activity]
  set header [gets $file]
  if {![regexp {^# duration_ns ([0-9.]+)$} $header -> duration]} {
    fail "$activity has no duration line"
  }
  set densities {}
  set duties {}
  set count 0
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
      fail "$activity: line '$line' not understood"
    }
    lassign $fields net toggles density duty
    dict set densities $net [expr {$density * 1e9}]
    dict set duties $net $duty
    incr count
  }
  close $file
  if {$count == 0} {
    fail "$activity has no nets"
  }
  set pins 0
  set missing {}
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      set net [$pin net]
      if {$net eq "NULL"} {
        continue
      }
      set name [string map {\\ {}} [get_full_name $net]]
      if {[dict exists $densities $name]} {
        sta::set_power_pin_activity $pin [dict get $densities $name] [dict get $duties $name]
      } elseif {[llength $missing] < 5} {
        lappend missing [get_full_name $pin]
      }
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [dict exists $densities $name]} {
      sta::set_power_input_port_activity $port [dict get $densities $name] [dict get $duties $name]
    }
  }

  # Check where each pin's activity came from
  set table [open $outdir/instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set left [open $outdir/unannotated.txt w]
  set totals {}
  foreach class {clock sequential combinational macro} {
    dict set totals $class {0.0 0.0 0.0 0.0}
  }
  set members {}
  set simulated 0
  set counted 0
  foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      continue
    }
    set name [get_full_name $inst]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} $name] [$cell name] {*}$power] \t]
    set class [dict get $classes $name]
    dict incr members $class
    set sums {}
    foreach value $power sum [dict get $totals $class] {
      lappend sums [expr {$sum + $value}]
    }
    dict set totals $class $sums
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin net] eq "NULL"} {
        continue
      }
      incr counted
      if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr simulated
      } else {
        puts $left "[get_full_name $pin] [get_property $pin activity]"
      }
    }
  }
  close $table
  close $left
  if {$counted == 0} {
    fail "no cell pins to annotate"
  }
  set share [expr {100.0 * $simulated / $counted}]
  say "activity from the simulation on [format %.2f $share] % of $counted pins (at least 95 %)"
  if {$share < 95.0} {
    fail "only [format %.2f $share] % of the pins have simulated activity, such as [join $missing {, }]"
  }

  # Report the power by class
  set cells {0.0 0.0 0.0 0.0}
  set report [open $outdir/classes.tsv w]
  puts $report "class\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
  foreach class {clock sequential combinational macro} {
    set values [dict get $totals $class]
    lassign $values internal switching leakage total
    set size [expr {[dict exists $members $class] ? [dict get $members $class] : 0}]
    say [format "%-13s %6d cells  internal %8s  switching %8s  leakage %8s  total %8s mW" \
      $class $size [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
    puts $report [join [list $class [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
    set sums {}
    foreach value $values sum $cells {
      lappend sums [expr {$sum + $value}]
    }
    set cells $sums
  }
  lassign $cells internal switching leakage total
  say [format "%-13s %6d cells  internal %8s  switching %8s  leakage %8s  total %8s mW" \
    cells [dict size $classes] [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
  puts $report [join [list cells [mw $internal] [mw $switching] [mw $leakage] [mw $total]] \t]
  close $report

  # Add the fixed SRAM allowance that sign-off adds
  set allowance [expr {$srams * $sram_mw}]
  set macro_total [lindex [dict get $totals macro] 3]
  say [format "macro with the allowance of %s mW for each of %d SRAMs: %.3f mW" \
    $sram_mw $srams [expr {$macro_total * 1e3 + $allowance}]]
  set method "workload activity over [format %.3f [expr {$duration / 1000.0}]] us, typical corner, parasitics $parasitics"
  set summary [open $outdir/summary.txt w]
  puts $summary [format "total_mw %.3f\ncells_mw %.3f\nallowance_mw %.3f\nsrams %d\nannotated_percent %.2f" \
    [expr {$total * 1e3 + $allowance}] [expr {$total * 1e3}] $allowance $srams $share]
  close $summary
  say [format "total %.3f mW (cells %.3f mW, SRAM allowance %.3f mW), method: %s" \
    [expr {$total * 1e3 + $allowance}] [expr {$total * 1e3}] $allowance $method]
}

if {[catch {
  switch -- [need POWER_STEP] {
    netlist { write_netlist }
    power { estimate_power }
    default { fail "unknown POWER_STEP $::env(POWER_STEP)" }
  }
} message]} {
  fail $message
}
