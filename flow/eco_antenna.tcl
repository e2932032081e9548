# One later session of the ECO stage (flow/eco.tcl)
#
# ECO_STEP = route: the router on the edited database (see eco_route)
# ECO_STEP = repair: count the nets over the antenna limit (into ECO_COUNT),
#   then, if there are any, repair_antennas with a margin and the router
# ECO_STEP = diodes: more diodes at the pins of nets that break the rule
#   with diodes on them, which repair_antennas leaves (GRT-0243)
# ECO_STEP = slew: on wires extracted with the kit's maximum RC, size up the
#   driver of every net whose slew passes DEMOD_ECO_SLEW_TARGET at the slow
#   corner (and where the strongest cell is not enough, put the farther half
#   of the loads behind a DEMOD_ECO_SLEW_BUFFER), then legalise and route
#   those nets again
# ECO_STEP = finish: fill, supplies, the antenna report, and the database,
#   then its timing on extracted wires
# ECO_INPUT and ECO_OUTPUT are databases in RESULTS_DIR.

foreach name {ECO_STEP ECO_INPUT ECO_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "eco_antenna: $name is not set"
  }
}
set eco_input $::env(ECO_INPUT)
source flow/eco_common.tcl
set antenna_report $::env(REPORTS_DIR)/5_4_eco_antennas_round.log
# Prefix of the names that this session gives, from its output, such as eco_repair_1
set tag eco_[regsub {^5_4_eco_} [file rootname $::env(ECO_OUTPUT)] {}]

switch $::env(ECO_STEP) {
  route {
    # The ECO's route after its edits, apart from the editing session
    eco_route
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }
  diodes {
    # Nets that keep breaking the rule with diodes on them get as many again
    # (two at least) at each violating pin, legalised with every other cell
    # locked, and are routed again
    check_antennas -report_file $antenna_report
    set file [open $antenna_report]
    set pins {}
    set net_name ""
    set pin_name ""
    while {[gets $file line] >= 0} {
      if {[regexp {^Net: (\S+)} $line -> net_name]} {
        set pin_name ""
      } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
        dict set pins $pin_name $net_name
      }
    }
    close $file
    set master [[ord::get_db] findMaster $::env(DEMOD_ECO_DIODE)]
    if {$master eq "NULL"} {
      error "eco: no cell $::env(DEMOD_ECO_DIODE)"
    }
    set added {}
    set nets {}
    set index 0
    dict for {pin_name net_name} $pins {
      set net [$block findNet $net_name]
      set slash [string last "/" $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$net eq "NULL" || $inst eq "NULL"} {
        error "eco: antenna report names $pin_name on $net_name, which the database lacks"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      set diodes 0
      foreach other [$net getITerms] {
        if {[string match "sky130_fd_sc_hd__diode_*" [[[$other getInst] getMaster] getName]]} {
          incr diodes
        }
      }
      if {$diodes == 0} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      for {set i 0} {$i < max(2, $diodes)} {incr i} {
        set diode [odb::dbInst_create $block $master ${tag}_diode_[incr index]]
        if {$diode eq "NULL"} {
          error "eco: diode ${tag}_diode_$index can't be created"
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend added $diode
      }
      dict set nets [$net getName] $net
    }
    puts "eco: [llength $added] diodes added at [dict size $nets] nets that had diodes"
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
      source flow/global_route.tcl
      global_route -start_incremental
      foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      eco_route
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }
  repair {
    set file [open $::env(ECO_COUNT) w]
    set count [llength [eco_antenna_nets $antenna_report]]
    puts $file $count
    close $file
    # repair_antennas names its diodes ANTENNA_<n> from a count of those
    # that exist. Once an earlier step has removed some, a new name can
    # repeat an old one, and the repair stopped with a segmentation fault in
    # setDiodeLoc. The diodes that exist are renamed first.
    set renamed 0
    foreach inst [$block getInsts] {
      if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
        $inst rename ${tag}_kept_$number
        incr renamed
      }
    }
    puts "eco: $renamed diodes renamed before the repair"
    # No repair on a route without violations: the repair's margin then
    # still puts diodes on nets near the limit, and the router's new pass
    # broke the rule on a net that had met it (flow-5ad3ab8's fix stage:
    # the round started with 0 nets, 58 diodes went in, and the final
    # report read one violation, on the met3 side area of an SRAM output)
    # repair_antennas stops at the first do-not-touch net that its estimate
    # flags (ODB-0373 on a converter lane in clean-53dda59), and then adds no
    # diode anywhere. The flag is lifted for the repair, the diodes that land
    # on those nets are taken off again, and the flag is set back. The
    # router's own antenna check still reads those nets afterwards.
    set held {}
    foreach net [$block getNets] {
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
      }
    }
    set repaired [expr {$count > 0 && [repair_antennas -ratio_margin $::env(DEMOD_ANTENNA_MARGIN)]}]
    set dropped 0
    foreach net $held {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^ANTENNA_\d+$} [$inst getName]]} {
          odb::dbInst_destroy $inst
          incr dropped
        }
      }
      $net setDoNotTouch 1
    }
    puts "eco: $dropped diodes taken off [llength $held] do-not-touch nets"
    if {$repaired} {
      eco_route
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }
  slew {
    # The ECO's repair_design buffers long nets before they have wires, and
    # so sizes the new buffers for no wire: on the final database of
    # flow-006567c, 69 pins read over 1.0 ns of slew at the slow corner, the
    # worst on the nets of wire buffers that the ECO had added (wire4632 to
    # wire4647, driving up to 80 fF). Once routed, those nets have real
    # wires, and a stronger driver of the same function mends them.
    set spef $::env(RESULTS_DIR)/5_4_eco_slew_slow.spef
    exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/$::env(ECO_INPUT) ECO_EXTRACT_SPEF=$spef \
      ECO_EXTRACT_RULES=$::env(DEMOD_ECO_RCX_SLOW) \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
    # An estimate under the extraction, so that the nets of split buffers
    # get wires in the timer (see the repair in flow/eco.tcl)
    estimate_parasitics -placement
    read_spef -corner slow $spef
    puts [format "eco: repaired and routed, worst setup %.3f ns on extracted wires (slow corner)" \
      [expr {1e9 * [sta::worst_slack_cmd max]}]]
    set target $::env(DEMOD_ECO_SLEW_TARGET)
    set dbu [$block getDbUnitsPerMicron]
    # Worst slew on a net's pins over the corners, in ns: the slow corner,
    # since the fast one has only estimated wires in this session
    proc net_slew {net} {
      set worst 0.0
      foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      return $worst
    }
    proc dont_use {name} {
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          return 1
        }
      }
      return 0
    }
    # Cells of the same function, by drive strength, that the flow may use
    proc stronger_cells {master_name} {
      if {![regexp {^(.*_)(\d+)$} $master_name -> base size]} {
        return {}
      }
      set found {}
      foreach lib_cell [get_lib_cells -quiet */${base}*] {
        set name [get_name $lib_cell]
        if {[regexp "^${base}(\\d+)\$" $name -> other] && $other > $size
            && ![dont_use $name] && [lsearch -exact $found "$other $name"] < 0} {
          lappend found [list $other $name]
        }
      }
      return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
    }
    set over {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set slew [net_slew $net]
      if {$slew > $target} {
        lappend over [list $net $driver $slew]
      }
    }
    puts "eco: [llength $over] nets over $target ns of slew at the slow corner"
    # Incremental global routing starts before any edit, so that the nets
    # of the split buffers get guides: started after them, it left those 9
    # nets without wires in flow-7e0dae8 (open in signoff-7e0dae8)
    source flow/global_route.tcl
    global_route -start_incremental
    set resized {}
    set left 0
    foreach entry [lsort -real -decreasing -index 2 $over] {
      lassign $entry net driver slew
      set inst [$driver getInst]
      set old [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
        puts [format "eco: slew %.3f ns on %s, driven by %s (%s), which stays" $slew [$net getName] [$inst getName] $old]
        incr left
        continue
      }
      set now $slew
      foreach candidate [stronger_cells $old] {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$candidate] 0]
        set now [net_slew $net]
        if {$now <= $target} {
          break
        }
      }
      set new [[$inst getMaster] getName]
      puts [format "eco: slew %.3f ns on %s: %s from %s to %s, now %.3f ns" $slew [$net getName] [$inst getName] $old $new $now]
      if {$new ne $old} {
        lappend resized $inst
      }
      if {$now > $target} {
        # The strongest cell is not enough: the farther half of the loads
        # get a buffer of their own at their mean
        lassign [$driver getAvgXY] ok dx dy
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y [$iterm getName]]
          }
        }
        set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {max(0, [llength $loads] / 2 - 1)}]]
        # insert_buffer ignores -net for a single load pin and then stopped
        # with EST-0104 (clean-53dda59): the fix stage puts a buffer beside
        # such a driver instead
        if {[llength $far] < 2} {
          puts [format "eco: %s has %d loads, too few to split, left at %.3f ns" [$net getName] [llength $loads] $now]
          incr left
          continue
        }
        set sx 0
        set sy 0
        foreach load $far {
          set sx [expr {$sx + [lindex $load 1]}]
          set sy [expr {$sy + [lindex $load 2]}]
        }
        set count [llength $far]
        set name ${tag}_split_[llength $resized]
        insert_buffer -buffer_cell $::env(DEMOD_ECO_SLEW_BUFFER) -net [get_nets [$net getName]] \
          -load_pins [get_pins [lmap load $far {lindex $load 3}]] \
          -location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        set now [net_slew $net]
        puts [format "eco: %d of the loads of %s behind a %s, now %.3f ns" $count [$net getName] $::env(DEMOD_ECO_SLEW_BUFFER) $now]
        foreach other [$block getInsts] {
          if {[string match ${name}* [$other getName]]} {
            lappend resized $other
          }
        }
        if {$now > $target} {
          incr left
        }
      }
    }
    puts "eco: [llength $resized] drivers sized up, $left nets left over $target ns"
    if {[llength $resized]} {
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose
      set nets {}
      foreach inst $resized {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
      foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    if {[llength $resized]} {
      eco_route
    }
    # Every net with a driver and a load has wires
    set bare {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      lappend bare [$net getName]
    }
    if {[llength $bare]} {
      error "eco: [llength $bare] nets without wires after the slew step: [lrange $bare 0 9]"
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
  }
  finish {
    filler_placement $::env(FILL_CELLS)
    # global_connect passes over do-not-touch cells, and the clock tree's
    # and the useful-skew buffers are such cells: 916 supply pins of 229
    # cells were left on no net on the final database of flow-006567c
    set kept {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
      }
    }
    global_connect
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log]
    puts "eco: $antennas antenna violations on the final route"
    if {[file readable $drc_report]} {
      puts "eco: [marker_count $drc_report] markers in the last router report"
    }
    orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    # Timing of the written database on its extracted wires, each corner
    # with its own rules, in sessions of their own (flow/eco_extract.tcl).
    # extract_parasitics alone gives the timer no parasitics: the figure
    # printed here before (1.090 ns in flow-7e0dae8) was of no wires.
    foreach corner $::env(CORNERS) {
      set spef $::env(RESULTS_DIR)/5_4_eco_final_$corner.spef
      exec env ECO_EXTRACT_ODB=$::env(RESULTS_DIR)/$::env(ECO_OUTPUT) ECO_EXTRACT_SPEF=$spef \
        ECO_EXTRACT_RULES=$::env(DEMOD_ECO_RCX_[string toupper $corner]) \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/eco_extract.tcl >@ stdout 2>@ stderr
      read_spef -corner $corner $spef
    }
    eco_slack "final, on extracted wires"
  }
  default {
    error "eco_antenna: unknown ECO_STEP $::env(ECO_STEP)"
  }
}
