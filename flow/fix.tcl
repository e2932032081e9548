# Fix stage: the last violations on the ECO's final database, by ECO
#
# The ECO stage (flow/eco.tcl) writes 5_route.odb. This stage keeps that
# database as 5_4_eco_out.odb, tagged with the ECO stage's stamp, so that a
# rerun of this stage alone starts again from the ECO's output and never from
# its own; then an edit session (flow/eco_fix.tcl), antenna rounds as in the
# ECO (flow/eco_antenna.tcl), larger gates where the rounds leave a pin over
# the limit (flow/fix_antenna_gates.tcl), and the ECO's finish step, which
# writes 5_route.odb again.
#
# Environment: DEMOD_ECO_STAMP, the ECO stage's stamp file

set results $::env(RESULTS_DIR)
set saved $results/5_4_eco_out.odb
set file [open $::env(DEMOD_ECO_STAMP)]
set eco_hash [string trim [read $file]]
close $file
set tagged ""
if {[file exists $saved.stamp]} {
  set file [open $saved.stamp]
  set tagged [string trim [read $file]]
  close $file
}
if {$tagged ne $eco_hash || ![file exists $saved]} {
  file delete -force $saved.stamp
  file copy -force $results/5_route.odb $saved
  set file [open $saved.stamp w]
  puts $file $eco_hash
  close $file
  puts "fix: the ECO's output kept as 5_4_eco_out.odb"
} else {
  puts "fix: starting again from the kept ECO output 5_4_eco_out.odb"
}

set eco_input 5_4_eco_out.odb
source flow/eco_common.tcl

eco_session flow/eco_fix.tcl ECO_INPUT=5_4_eco_out.odb ECO_OUTPUT=5_5_fix_edited.odb
set current 5_5_fix_edited.odb

# Antenna rounds on the routed edits, as in flow/eco.tcl
for {set round 1} {$round <= $::env(DEMOD_ANTENNA_ROUNDS)} {incr round} {
  set count -1
  foreach step {repair diodes} {
    set output 5_5_fix_${step}_$round.odb
    if {[catch {eco_session flow/eco_antenna.tcl ECO_STEP=$step ECO_INPUT=$current ECO_OUTPUT=$output \
                  ECO_COUNT=$results/5_5_fix_count.txt} message]} {
      puts "fix: antenna round $round, step $step failed ($message); $current kept"
      continue
    }
    set current $output
    if {$step eq "repair"} {
      set file [open $results/5_5_fix_count.txt]
      set count [string trim [read $file]]
      close $file
      puts "fix: antenna round $round started with $count nets"
      if {$count == 0} {
        break
      }
    }
  }
  if {$step eq "repair" && $count == 0} {
    break
  }
}

# Larger gates at pins that the rounds leave over the limit
if {[catch {eco_session flow/fix_antenna_gates.tcl ECO_INPUT=$current ECO_OUTPUT=5_5_fix_gates.odb} message]} {
  puts "fix: gate sizes failed ($message); $current kept"
} else {
  set current 5_5_fix_gates.odb
}

# Fill, supplies, the last reports and 5_route.odb
eco_session flow/eco_antenna.tcl ECO_STEP=finish ECO_INPUT=$current ECO_OUTPUT=5_route.odb
