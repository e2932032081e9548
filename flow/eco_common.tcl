# Common part of the ECO sessions: load a database, read the constraints on
# the built tree, and the procedures that the sessions share
#
# The caller sets eco_input, a database in RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_input 5_route.sdc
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


# Nets that check_antennas reports, from its report file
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

# Run a later ECO session on a database and wait for it
proc eco_session {script args} {
  exec env {*}$args openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
}
