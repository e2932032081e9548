# Block timing views of one mode and corner

proc say {text} {
  puts "handoff_model: $text"
}

proc fail {text} {
  puts "handoff_model: FAIL, $text"
  exit 1
}

proc ns {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

source scripts/handoff_arrivals.tcl

try {
  foreach name {HANDOFF_ODB HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS HANDOFF_SDC HANDOFF_SPEF HANDOFF_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      fail "$name is not set"
    }
  }
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set out $::env(HANDOFF_DIR)
  foreach file [concat [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)] $::env(HANDOFF_LIBS) $::env(HANDOFF_SDC)] {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
  say "$mode mode, $corner corner"

  # Read the corner's Liberty, the database and its parasitics
  foreach lib $::env(HANDOFF_LIBS) {
    say "reading $lib"
    read_liberty $lib
  }
  say "reading $::env(HANDOFF_ODB)"
  read_db $::env(HANDOFF_ODB)
  say "reading $::env(HANDOFF_SPEF)"
  read_spef $::env(HANDOFF_SPEF)

  # Read the mode's constraints as sign-off does
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  foreach sdc $::env(HANDOFF_SDC) {
    say "reading $sdc"
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  say "clocks $clocks"

  # Record worst slack for the netlist check
  file mkdir $out/reports
  set setup_slack [ns [sta::worst_slack_cmd max]]
  set hold_slack [ns [sta::worst_slack_cmd min]]
  say "worst slack setup $setup_slack ns, hold $hold_slack ns"
  set channel [open $out/reports/slack_${mode}_$corner.txt w]
  puts $channel "setup $setup_slack"
  puts $channel "hold $hold_slack"
  close $channel

  # Write the mode's constraints as read, at the slow corner only
  if {$corner eq "slow"} {
    file mkdir $out/work
    set resolved $out/work/resolved_$mode.sdc
    write_sdc -no_timestamp -digits 4 $resolved
    say "wrote $resolved"
  }

  # Remove the derates, so that the views are nominal and the top applies its own
  unset_timing_derate
  say "derates removed for the latencies, reference paths and model"

  # Measure the insertion delay of each clock at its registers
  set latencies [::clock_arrival::latencies]
  set channel [open $out/reports/latency_${mode}_$corner.txt w]
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} {
      fail "clock $clock reaches no register"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {scene seconds} $corners {
        lappend times [sta::time_sta_ui $seconds]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s %d %.3f %.3f %.3f" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    say "insertion delay (clock, registers, min, mean, max): $line"
    puts $channel $line
  }
  close $channel

  # Record the reference port paths and write the model, in func only
  if {$mode eq "func"} {
    set channel [open $out/reports/port_paths_$corner.txt w]
    foreach port {dec_valid hrdata[0] irq} {
      set arrivals [port_arrivals $port]
      if {![dict size $arrivals]} {
        fail "no clocked path to $port"
      }
      dict for {key arrival} $arrivals {
        lassign $key clock edge
        say [format "%s: latest arrival %.4f ns after the %s edge of %s" $port $arrival $edge $clock]
        puts $channel [list $port $clock $edge [format %.4f $arrival]]
      }
    }
    close $channel

    # OpenSTA adds source latency to the model, so none may be set
    set_clock_latency -source 0 [all_clocks]
    # The model's arcs are tables of the load that the top adds, so the
    # SDC's own port loads come off first, and the parasitics are read again:
    # OpenSTA keeps a net's reduced parasitics with the port load that it
    # had when they were first reduced, and a lower set_load alone left the
    # arrival at irq unchanged. Written with them, every arc counted its
    # port's SDC load before the top's: on release 2.0's database
    # (signoff-f124488's parasitics) the slow model's irq arc read 3.201 ns
    # at no added load, the routed database's arrival with 0.030 pF, and
    # the check, which adds that load again, read 3.323 ns. Read again with
    # no load, irq arrives at 3.078 ns, and at 3.199 ns with 0.030 pF.
    set_load 0 [all_outputs]
    read_spef $::env(HANDOFF_SPEF)
    say "port loads removed and parasitics read again for the model"
    file mkdir $out/lib
    set lib $out/lib/demod_$corner.lib
    write_timing_model -library_name demod_$corner -cell_name demod $lib
    say "wrote $lib"
  }
} on error {message} {
  fail "error: $message"
}
say "PASS, $mode mode at the $corner corner"
