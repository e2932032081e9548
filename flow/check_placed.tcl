# Placed design checks

set failures {}
proc verdict {name problems} {
  upvar failures failures
  if {[llength $problems]} {
    puts "check: $name ... FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
    lappend failures $name
  } else {
    puts "check: $name ... ok"
  }
}

# Load the placed design at the slow corner
foreach name {RESULTS_DIR CHECK_LIBS CHECK_SDC} {
  if {![info exists ::env($name)]} {
    puts "check: $name is not set"
    exit 1
  }
}
set database $::env(RESULTS_DIR)/3_3_place_gp.odb
foreach file [concat [list $database $::env(CHECK_SDC)] $::env(CHECK_LIBS)] {
  if {![file exists $file]} {
    puts "check: missing input $file"
    exit 1
  }
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $database"

# Read the constraints, stopping at names that match nothing
tee -variable sdc_log -quiet [list read_sdc $::env(CHECK_SDC)]
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR|not found} $line]} {
    lappend problems $line
  }
}
verdict "constraints read without unmatched names" $problems

# Every exception must cover at least one path. Take them back from the
# written SDC and evaluate their -from, -to and -through lists.
set written [file join [file dirname $database] 3_9_check_placed.sdc]
write_sdc $written
set text [read [open $written]]
regsub -all {\\\n\s*} $text " " text
namespace eval captured {
  variable found {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    proc $command {args} "variable found; lappend found \[list $command \$args\]"
  }
}
set exceptions 0
set problems {}
foreach line [split $text "\n"] {
  if {![regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) } $line]} {
    continue
  }
  set captured::found {}
  namespace eval captured $line
  lassign [lindex $captured::found 0] command arguments
  incr exceptions
  set selection {}
  foreach option {-from -to -through} {
    set at [lsearch -exact $arguments $option]
    if {$at >= 0} {
      lappend selection $option [lindex $arguments [expr {$at + 1}]]
    }
  }
  if {![llength $selection]} {
    lappend problems "$line: no -from, -to or -through"
    continue
  }
  if {![llength [find_timing_paths {*}$selection -path_delay max -unconstrained -group_path_count 1]]} {
    lappend problems "$line: matches no path"
  }
}
verdict "$exceptions exceptions match paths" $problems

# Every endpoint constrained, every register clocked, no loops
tee -variable setup_log -quiet [list check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]
# The SRAMs' unused port 1 has its clock tied low, so it is left out here
set problems {}
foreach line [split $setup_log "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are*" $line] || [string match "Warning: There is*" $line]} {
    continue
  }
  set iterm [$block findITerm $line]
  if {$iterm ne "NULL" && [[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]
      && [[$iterm getMTerm] getName] eq "clk1" && [$iterm getNet] ne "NULL"} {
    set tied 0
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
  }
  lappend problems $line
}
verdict "check_setup: unconstrained endpoints, unclocked registers, loops" $problems

# Macros fixed inside the die, on the grid, apart from each other and the keep-out
set die [$block getDieArea]
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "$name lies outside the die"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$name is off the 0.005 um grid"
  }
  # A hard blockage may cover a whole macro with its edge channels, never part of one
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {[$blockage isSoft] || !([$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax])} {
      continue
    }
    if {!([$other xMin] <= [$box xMin] && [$other yMin] <= [$box yMin] && [$other xMax] >= [$box xMax] && [$other yMax] >= [$box yMax])} {
      lappend problems "$name partly overlaps a placement blockage"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {![llength $macros]} {
  lappend problems "no macros in the design"
}
verdict "[llength $macros] macros legal" $problems

# Supply pins on their nets, and both grids whole
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
verdict "supplies connected" $problems

if {[llength $failures]} {
  puts "check: [llength $failures] placed-design checks failed"
  exit 1
}
puts "check: placed design passed"
