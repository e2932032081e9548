# Hold stage: delay cells at scan inputs short of hold after the fix stage
#
# The leaf groups of the fix stage move some clock arrivals, and on the
# final database of flow-95170cc sign-off read -0.014 ns of hold in the
# shift mode at the fast corner from scan_in[1] to the SCD pin of
# u_tap_store.read_data[31], whose leaf the stage had split. Each scan
# input (SCD) whose hold slack at the fast corner lies under
# DEMOD_FIX_HOLD_MARGIN gets a DEMOD_FIX_HOLD_CELL in front of it. The scan
# path has several nanoseconds of setup slack in the shift mode and is off in
# the func mode. Then the ECO's finish step fills the rows again and writes
# 5_route.odb.

# Keep the fix stage's output, tagged with its stamp, so that a rerun of
# this stage alone starts again from it and never from its own
set results $::env(RESULTS_DIR)
set saved $results/5_5_fix_out.odb
set file [open $::env(DEMOD_FIX_STAMP)]
set fix_hash [string trim [read $file]]
close $file
set tagged ""
if {[file exists $saved.stamp]} {
  set file [open $saved.stamp]
  set tagged [string trim [read $file]]
  close $file
}
if {$tagged ne $fix_hash || ![file exists $saved]} {
  file delete -force $saved.stamp
  file copy -force $results/5_route.odb $saved
  set file [open $saved.stamp w]
  puts $file $fix_hash
  close $file
  puts "hold: the fix stage's output kept as 5_5_fix_out.odb"
} else {
  puts "hold: starting again from the kept fix output 5_5_fix_out.odb"
}

set eco_input 5_5_fix_out.odb
source flow/eco_common.tcl
remove_fillers

# Wires of the input at the fast corner, extracted in a session of their own
set spef $::env(RESULTS_DIR)/5_6_hold_fast.spef
exec env ECO_EXTRACT_ODB=$saved ECO_EXTRACT_SPEF=$spef \
  ECO_EXTRACT_RULES=$::env(DEMOD_ECO_RCX_FAST) \
  openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner fast $spef
set worst [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
puts [format "hold: worst hold %.3f ns at the fast corner, at %s" [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]

# Collect the scan inputs under the margin
set margin [expr {$::env(DEMOD_FIX_HOLD_MARGIN) * 1e-9}]
set pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $::env(DEMOD_FIX_HOLD_MARGIN)] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {[regexp {/SCD$} $name]} {
    dict set pins $name $slack
  } else {
    puts [format "hold: %s at %.3f ns is not a scan input, left" $name $slack]
  }
}
puts "hold: [dict size $pins] scan inputs under $::env(DEMOD_FIX_HOLD_MARGIN) ns"

# Put a delay cell in front of each, beside the register
source flow/global_route.tcl
global_route -start_incremental
set master [[ord::get_db] findMaster $::env(DEMOD_FIX_HOLD_CELL)]
if {$master eq "NULL"} {
  error "hold: no cell $::env(DEMOD_FIX_HOLD_CELL)"
}
set added {}
set index 0
dict for {name slack} $pins {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set cell [odb::dbInst_create $block $master hold_delay_$index]
  set cell_net [odb::dbNet_create $block hold_delay_${index}_net]
  incr index
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $cell_net
  foreach pin_term [$cell getITerms] {
    if {[$pin_term isInputSignal]} {
      $pin_term connect $net
    } elseif {[$pin_term isOutputSignal]} {
      $pin_term connect $cell_net
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added $cell
  puts [format "hold: %s at %.3f ns behind %s" $name $slack [$cell getName]]
}

# Legalise the new cells with every other cell locked, and route their nets
if {[llength $added]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
global_route -end_incremental
if {[llength $added]} {
  eco_route
}
orfs_write_db $::env(RESULTS_DIR)/5_6_hold_edited.odb

# Fill, supplies, the last reports and 5_route.odb
eco_session flow/eco_antenna.tcl ECO_STEP=finish ECO_INPUT=5_6_hold_edited.odb ECO_OUTPUT=5_route.odb
