# Antenna round of the functional ECO, in a session of its own
#
# The release's rounds rename the diodes that exist before repair_antennas
# runs (flow/eco_antenna.tcl), which would rename cells of the released
# database. Here each violating pin gets diodes of the ECO's own names
# instead, legalised with every other cell locked, and its net is routed
# again. ECO_COUNT receives the number of violating nets found at the start.
#
# Environment: ECO_INPUT, ECO_OUTPUT (databases in RESULTS_DIR), ECO_COUNT,
# ECO_ROUND

foreach name {ECO_INPUT ECO_OUTPUT ECO_COUNT ECO_ROUND} {
  if {![info exists ::env($name)]} {
    error "eco_logic_antenna: $name is not set"
  }
}
set eco_input $::env(ECO_INPUT)
source flow/eco_common.tcl
set report $::env(REPORTS_DIR)/5_4_eco_logic_antennas_$::env(ECO_ROUND).log

# Find the violating pins
check_antennas -report_file $report
set pins {}
set net_name ""
set pin_name ""
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    set pin_name ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
  } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
    dict set pins $pin_name $net_name
  }
}
close $file
set nets {}
dict for {pin_name net_name} $pins {
  dict set nets $net_name 1
}
set file [open $::env(ECO_COUNT) w]
puts $file [dict size $nets]
close $file
puts "eco_logic_antenna: round $::env(ECO_ROUND), [dict size $nets] nets and [dict size $pins] pins over the limit"

# Add two diodes at each violating pin
set master [[ord::get_db] findMaster $::env(DEMOD_ECO_DIODE)]
if {$master eq "NULL"} {
  error "eco_logic_antenna: no cell $::env(DEMOD_ECO_DIODE)"
}
set added {}
set touched {}
dict for {pin_name net_name} $pins {
  set net [$block findNet $net_name]
  set slash [string last "/" $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "eco_logic_antenna: the report names $pin_name on $net_name, which the database lacks"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  lassign [$iterm getAvgXY] ok x y
  for {set copy 0} {$copy < 2} {incr copy} {
    set name $::env(DEMOD_ECO_PREFIX)_diode_$::env(ECO_ROUND)_[llength $added]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend added $diode
  }
  dict set touched $net_name $net
}

# Legalise the diodes alone, with fill taken out around them, and route
# their nets again. The finish step fills the rows again.
if {[llength $added]} {
  set window [expr {int($::env(DEMOD_ECO_FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
  set fillers 0
  foreach inst [$block getInsts] {
    if {![string match "*__fill_*" [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    foreach diode $added {
      lassign [$diode getLocation] dx dy
      if {abs($fx - $dx) <= $window && abs($fy - $dy) <= $window} {
        odb::dbInst_destroy $inst
        incr fillers
        break
      }
    }
  }
  puts "eco_logic_antenna: $fillers fill cells taken out"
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
  source flow/global_route.tcl
  global_route -start_incremental
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  eco_route
}
puts "eco_logic_antenna: [llength $added] diodes added on [dict size $touched] nets"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
