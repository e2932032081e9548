# ECO on the routed database: finish the route, repair timing, then repair
# antennas in rounds and fill
#
# Each step writes its database. The antenna rounds and the fill run in
# sessions of their own (flow/eco_antenna.tcl).
# The last database is written before its extraction, since
# extract_parasitics drops the router's patches.

set eco_input 5_3_fillcell.odb
source flow/eco_common.tcl

# The rows are emptied of fill so that buffers and diodes find room; the
# fill goes back at the end
remove_fillers

# 1. Route where markers remain from the route stage
set markers [marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "eco: route left $markers markers and [check_antennas] antenna violations"
if {$markers > 0} {
  eco_route
}

# 2. Structural edits and repair on extracted wires, when the configuration
# allows it (DEMOD_ECO_REPAIR). The wires are extracted from a copy of the
# database in a session of its own (flow/eco_extract.tcl), with the kit's
# maximum RC rules for the slow corner and its minimum RC rules for the fast
# one. The edits (flow/eco_edits.tcl) buffer bare input ports and give far
# SRAM clock pins their own buffer and the test clock mux a stronger cell;
# repair_design then mends slew and load
# with a margin, and repair_timing what misses. Unchanged cells are locked
# around the legalisation, so that only new and resized cells move.
set count_before [llength [$block getInsts]]
if {$::env(DEMOD_ECO_REPAIR)} {
  set routed_odb $::env(RESULTS_DIR)/5_4_eco_routed.odb
  orfs_write_db $routed_odb
  foreach corner $::env(CORNERS) {
    set rules $::env(DEMOD_ECO_RCX_[string toupper $corner])
    set spef($corner) $::env(RESULTS_DIR)/5_4_eco_routed_$corner.spef
    exec env ECO_EXTRACT_ODB=$routed_odb ECO_EXTRACT_SPEF=$spef($corner) ECO_EXTRACT_RULES=$rules \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
  }
  # The resizer takes the wires of the nets that it edits only from
  # estimate_parasitics: read_spef feeds the timer alone, and without an
  # estimate the resizer judged every net it touched as having no wire
  # (EST-0027, wire load models). In flow-7e0dae8 that repair read +0.185 ns
  # while the same database, routed and extracted, read -0.449 ns (from
  # +0.094 ns before the repair). The placement estimate is made first and
  # the extraction read over it, so that untouched nets keep their
  # extracted wires and edited nets get an estimate from their placement.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef($corner)
  }
  lassign [eco_slack "routed"] setup_before hold_before
  report_check_types -max_slew -max_capacitance -violators

  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  source flow/global_route.tcl
  global_route -start_incremental
  source flow/eco_edits.tcl
  if {$::env(DEMOD_ECO_CLOCK_TRIM)} {
    # After each round the timer takes the slow corner's extraction again,
    # over a new placement estimate for the nets that the round made; both
    # corners' once the trim ends
    proc eco_reload_parasitics {corners} {
      global spef
      estimate_parasitics -placement
      foreach corner $corners {
        read_spef -corner $corner $spef($corner)
      }
    }
    # The leaf steps go to the trim as rows of a placeholder and the chain
    set leaf_steps [concat {*}[lmap chain [expr {[info exists ::env(DEMOD_ECO_LEAF_STEPS)] ? $::env(DEMOD_ECO_LEAF_STEPS) : ""}] {list leaf $chain}]]
    eco_clock_trim $::env(DEMOD_GATE_STEPS) $::env(DEMOD_CLOCK_BALANCE) $::env(DEMOD_ECO_CLOCK_TOLERANCE) \
      $::env(DEMOD_ECO_CLOCK_ROUNDS) {eco_reload_parasitics slow} $leaf_steps $::env(DEMOD_ECO_LEAF_BALANCE) \
      [concat {*}[lmap chain [expr {[info exists ::env(DEMOD_ECO_GATED_LEAF_STEPS)] ? $::env(DEMOD_ECO_GATED_LEAF_STEPS) : ""}] {list leaf $chain}]]
    eco_reload_parasitics $::env(CORNERS)
    eco_slack "clock trim"
  }
  eco_port_buffers $::env(DEMOD_ECO_PORT_BUFFER)
  eco_sram_clocks $::env(DEMOD_ECO_CLOCK_BUFFER) $::env(DEMOD_ECO_CLOCK_DISTANCE)
  eco_clock_mux u_rx_clock_mux.u_mux $::env(DEMOD_ECO_CLOCK_MUX)
  if {$::env(DEMOD_ECO_SKEW)} {
    eco_useful_skew $::env(DEMOD_ECO_SKEW_BUFFER) $::env(DEMOD_ECO_SKEW_BELOW) $::env(DEMOD_ECO_SKEW_OUT_MIN) \
      $::env(DEMOD_ECO_SKEW_HOLD_MIN) $::env(DEMOD_ECO_SKEW_DELAY) $::env(DEMOD_ECO_SKEW_LATEST)
  }
  repair_design -slew_margin $::env(DEMOD_ECO_SLEW_MARGIN) -cap_margin $::env(DEMOD_ECO_CAP_MARGIN) -verbose
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
  if {$::env(DEMOD_ECO_SKEW)} {
    eco_useful_skew $::env(DEMOD_ECO_SKEW_BUFFER) $::env(DEMOD_ECO_SKEW_AFTER) $::env(DEMOD_ECO_SKEW_OUT_MIN) \
      $::env(DEMOD_ECO_SKEW_HOLD_MIN) $::env(DEMOD_ECO_SKEW_DELAY) $::env(DEMOD_ECO_SKEW_LATEST)
    eco_slack "repaired"
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ![info exists ::eco_trim_cells($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Drop the wires of every net whose pins were added, resized or moved
  set touched {}
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[info exists before([$inst getName])] && ![info exists ::eco_trim_cells([$inst getName])]
        && $before([$inst getName]) eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $count_before}] instances added, [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route in sessions of their own, clearing around a pin that the router
  # finds no access point for (eco_route in flow/eco_common.tcl)
  set pin_file $::env(RESULTS_DIR)/5_4_eco_access_pin.txt
  for {set try 1} {1} {incr try} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edited.odb
    file delete -force $pin_file
    if {![catch {eco_session flow/eco_antenna.tcl ECO_STEP=route ECO_INPUT=5_4_eco_edited.odb \
                  ECO_OUTPUT=5_4_eco_repaired.odb} message]} {
      break
    }
    if {![file exists $pin_file] || $try >= $::env(DEMOD_ECO_ACCESS_TRIES)} {
      error "eco: routing after the edits failed on try $try: $message"
    }
    set file [open $pin_file]
    set pin [string trim [read $file]]
    close $file
    puts "eco: router try $try stopped with DRT-1231 on $pin"
    eco_clear_around $pin
  }
} else {
  puts "eco: timing repair not enabled (DEMOD_ECO_REPAIR = 0)"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_repaired.odb
}

# 2b. Slew on extracted wires: drivers of nets over DEMOD_ECO_SLEW_TARGET are
# sized up and their nets routed again (flow/eco_antenna.tcl, ECO_STEP =
# slew). A session that fails leaves the database before it in place.
set current 5_4_eco_repaired.odb
if {[catch {eco_session flow/eco_antenna.tcl ECO_STEP=slew ECO_INPUT=$current ECO_OUTPUT=5_4_eco_slew.odb} message]} {
  puts "eco: slew step failed ($message); $current kept"
} else {
  set current 5_4_eco_slew.odb
}

# 3. Antenna repair in rounds, each step in a session of its own
# (flow/eco_antenna.tcl): repair_antennas with a margin, then more diodes at
# the pins of nets that still break the rule with diodes on them, which
# repair_antennas leaves alone (GRT-0243). A session that fails leaves the
# database before it in place, and the count of nets is read at the start
# of each round.
for {set round 1} {$round <= $::env(DEMOD_ANTENNA_ROUNDS)} {incr round} {
  set count -1
  foreach step {repair diodes} {
    set output 5_4_eco_${step}_$round.odb
    if {[catch {eco_session flow/eco_antenna.tcl ECO_STEP=$step ECO_INPUT=$current ECO_OUTPUT=$output \
                  ECO_COUNT=$::env(RESULTS_DIR)/5_4_eco_count.txt} message]} {
      puts "eco: antenna round $round, step $step failed ($message); $current kept"
      continue
    }
    set current $output
    if {$step eq "repair"} {
      set file [open $::env(RESULTS_DIR)/5_4_eco_count.txt]
      set count [string trim [read $file]]
      close $file
      puts "eco: antenna round $round started with $count nets"
      if {$count == 0} {
        break
      }
    }
  }
  if {$step eq "repair" && $count == 0} {
    break
  }
}

# 4. Fill, supplies, the last reports and 5_route.odb
eco_session flow/eco_antenna.tcl ECO_STEP=finish ECO_INPUT=$current ECO_OUTPUT=5_route.odb
