# ECO on the routed database: finish the route, repair timing, then repair
# antennas in rounds
#
# The database is written before the last extraction, since
# extract_parasitics drops the router's patches.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints again on the built tree
set ::clock_tree_built 1
source $::env(DEMOD_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set rounds $::env(DETAILED_ROUTE_END_ITERATION)
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# Markers in a router report
proc marker_count {report} {
  if {![file readable $report]} {
    error "eco: no router report $report"
  }
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

proc eco_route {} {
  global drc_report rounds
  detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1
  puts "eco: [marker_count $drc_report] markers after the router"
}

proc eco_slack {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: %s worst setup %.3f ns, hold %.3f ns" $label [expr {1e9 * $setup}] [expr {1e9 * $hold}]]
  return [list $setup $hold]
}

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
# SRAM clock pins their own buffer; repair_design then mends slew and load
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
  eco_port_buffers $::env(DEMOD_ECO_PORT_BUFFER)
  eco_sram_clocks $::env(DEMOD_ECO_CLOCK_BUFFER) $::env(DEMOD_ECO_CLOCK_DISTANCE)
  repair_design -slew_margin $::env(DEMOD_ECO_SLEW_MARGIN) -cap_margin $::env(DEMOD_ECO_CAP_MARGIN) -verbose
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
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
    if {[info exists before([$inst getName])] && $before([$inst getName]) eq $now} {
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
  eco_route
} else {
  puts "eco: timing repair not enabled (DEMOD_ECO_REPAIR = 0)"
}

# 3. Antenna repair in rounds, each followed by the router, since rerouted
# nets can break the rule again. The repair adds no diode to a net that has
# some already (GRT-0243), which left SRAM address nets over the limit, so
# those nets lose their diodes and wires and are routed again first.
proc eco_antenna_nets {report} {
  check_antennas -report_file $report
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return $nets
}

set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas_round.log
set antenna_round 0
while {[llength [set antenna_nets [eco_antenna_nets $antenna_report]]] > 0
       && $antenna_round < $::env(DEMOD_ANTENNA_ROUNDS)} {
  incr antenna_round
  puts "eco: antenna round $antenna_round with [llength $antenna_nets] nets"
  set stripped {}
  foreach name $antenna_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: antenna report names net $name, which the database lacks"
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[string match "sky130_fd_sc_hd__diode_*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes [$iterm getInst]
      }
    }
    if {[llength $diodes]} {
      lappend stripped $net
      foreach diode $diodes {
        odb::dbInst_destroy $diode
      }
    }
  }
  if {[llength $stripped]} {
    puts "eco: [llength $stripped] nets lose their diodes and are routed again"
    global_route -start_incremental
    foreach net $stripped {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_route
  }
  if {[repair_antennas -ratio_margin $::env(DEMOD_ANTENNA_MARGIN)]} {
    eco_route
  }
}
set antennas [llength [eco_antenna_nets $antenna_report]]
puts "eco: $antennas antenna nets after $antenna_round rounds"

# 4. Fill, supplies and the last reports
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {[file readable $drc_report]} {
  puts "eco: [marker_count $drc_report] markers in the last router report"
}

# Write, then time the result on new parasitics
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_slack "final"
puts "eco: [expr {[llength [$block getInsts]] - $count_before}] instances added in all"
