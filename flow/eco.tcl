# ECO on the routed database: finish the route, then repair timing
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

# Markers that the route stage left, from its report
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

# Route again where markers remain, and repair antennas, with the rows
# emptied of fill so that diodes find room
set markers [marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
set antennas [check_antennas]
puts "eco: route left $markers markers and $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  remove_fillers
  if {$markers > 0} {
    detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1
  }
  if {[repair_antennas]} {
    detailed_route -output_drc $drc_report -droute_end_iter $rounds -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
  if {[file readable $drc_report]} {
    puts "eco: [marker_count $drc_report] markers after the route repair"
  }
}

# Write the routed database, then time its wires
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
puts [format "eco: routed worst setup %.3f ns, hold %.3f ns" [expr {1e9 * $setup_before}] [expr {1e9 * $hold_before}]]

# Repair only what misses, with the margins of the tree step, and only when
# the configuration allows it (DEMOD_ECO_REPAIR)
set margin $::env(HOLD_SLACK_MARGIN)
if {!$::env(DEMOD_ECO_REPAIR)} {
  puts "eco: repair not enabled (DEMOD_ECO_REPAIR = 0), database passed on unchanged"
} elseif {$setup_before < 0 || $hold_before < $margin * 1e-9} {
  set count_before [llength [$block getInsts]]
  remove_fillers
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  source flow/global_route.tcl
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $margin -repair_tns 100 -verbose
  detailed_placement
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
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # Route the changed nets again and refill the rows
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $rounds -verbose 1
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter $rounds -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  # Write, then time the result on new parasitics
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  puts [format "eco: %d instances added, worst setup %.3f ns, hold %.3f ns" \
    [expr {[llength [$block getInsts]] - $count_before}] \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]
} else {
  puts "eco: nothing to repair, 5_route.odb as written before the extraction"
}
