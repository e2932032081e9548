# Structural edits of the ECO stage, sourced by flow/eco.tcl between
# global_route -start_incremental and the timing repair
#
# 1. An input port that meets logic with no buffer gets one beside its pin.
#    Timing repair removed the port buffers of three scan inputs
#    (scan_in[1], [4] and [5] on the final database of run flow-c4fa402).
# 2. An SRAM clock pin far from the buffer that drives it gets a clock
#    buffer of its own beside that driver. The tree step gave five SRAMs one
#    clkbuf_16 at the band centre, up to 2 mm from their pins, and their clock
#    slew was 1.26 to 1.28 ns at the slow corner, over the 1.0 ns limit.
#    The diodes on such a net are removed first, since they lie along the old
#    wires; the antenna rounds place new ones.
# 3. The test clock mux, which drives both rx_fclk branch roots, gets a
#    stronger cell. The routed database of run flow-b46a8f7 read 1.34 ns of
#    slew at its mux2_2 output at the slow corner with the kit's maximum RC,
#    over the 1.0 ns limit: the FIFO branch root stands about 850 um away.
#    Clock nets are outside repair_design, so the edit names the cell.
# 4. Useful skew at the tap accumulators. On the routed database of run
#    flow-b46a8f7 the worst 131 setup endpoints (-0.340 ns at worst with the
#    kit's maximum RC) were LMS accumulators and FFE sums, reached by the
#    update digits that the rotator broadcasts to all ten taps across the
#    band, while the paths out of the same flops had 3.6 ns or more to spare
#    and their leaves sat at 2.65 to 2.9 ns against the tree's latest sink at
#    3.07 ns (earliest 2.57 ns, skew target 0.6 ns). Such a flop is clocked
#    through one more buffer on its leaf: each leaf's missing flops that keep
#    enough slack out and enough hold slack in share one buffer beside them,
#    when the leaf's latency plus the buffer's estimated delay stays under
#    a latest latency, so that neither skew nor insertion delay grows.

proc eco_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc eco_is_diode {iterm} {
  return [string match "sky130_fd_sc_hd__diode_*" [[[$iterm getInst] getMaster] getName]]
}

proc eco_port_buffers {buffer_cell} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![eco_is_diode $iterm]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1} {
      set master [[lindex $loads 0] getInst]
      if {[string match "sky130_fd_sc_hd__buf_*" [[$master getMaster] getName]]} {
        continue
      }
    }
    set box [$bterm getBBox]
    set x [eco_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location [list $x $y] -buffer_name eco_port_$name -net_name eco_port_${name}_net
    puts "eco: port buffer for [$bterm getName] ([llength $loads] loads) at ($x, $y) um"
    incr added
  }
  return $added
}

proc eco_sram_clocks {buffer_cell max_um} {
  set block [ord::get_db_block]
  set added 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk0]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    lassign [$pin getAvgXY] ok px py
    set distance [eco_um [expr {abs($dx - $px) + abs($dy - $py)}]]
    if {$distance <= $max_um} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[eco_is_diode $iterm]} {
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    set name [$inst getName]
    set short [string map {. _} [regsub {\.u_macro$} $name ""]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins $name/clk0] -location [list [eco_um $dx] [eco_um $dy]] \
      -buffer_name eco_clk_$short -net_name eco_clk_${short}_net
    puts [format "eco: clock buffer for %s/clk0, %.0f um from %s" $name $distance [[$driver getInst] getName]]
    incr added
  }
  puts "eco: $added SRAM clock buffers, $removed diodes removed from their nets"
  return $added
}

proc eco_clock_mux {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "eco: clock mux $name not found"
  }
  set old [[$inst getMaster] getName]
  if {$old eq $cell} {
    puts "eco: clock mux $name is already $cell"
    return 0
  }
  # The first of the corners' copies of the cell: replace_cell takes one
  replace_cell [get_cells $name] [lindex [get_lib_cells */$cell] 0]
  puts "eco: clock mux $name from $old to $cell"
  return 1
}

# Clock pin of a register cell, or NULL
proc eco_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  return NULL
}

proc eco_useful_skew {buffer_cell below out_min hold_min buffer_delay latest} {
  set block [ord::get_db_block]
  # Endpoints below the slack, with their capture clock latency, read before any edit
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $below] {
    lappend ends [list [get_full_name [$path pin]] [expr {1e9 * [$path slack]}] [expr {1e9 * [$path target_clk_delay]}]]
  }
  set groups {}
  set skipped 0
  foreach end $ends {
    lassign $end pin_name slack latency
    set pin [get_pins $pin_name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [info exists seen([$inst getName])]} {
      incr skipped
      continue
    }
    set seen([$inst getName]) 1
    set clock_pin [eco_clock_pin $inst]
    if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
      incr skipped
      continue
    }
    set leaf [$clock_pin getNet]
    if {![string match core_clk_root* [$leaf getName]]} {
      incr skipped
      continue
    }
    set cell [$pin instance]
    set out [find_timing_paths -from $cell -path_delay max -group_path_count 1]
    set out_slack [expr {[llength $out] ? 1e9 * [[lindex $out 0] slack] : 1e9}]
    set in [find_timing_paths -to $cell -path_delay min -group_path_count 1]
    set hold_slack [expr {[llength $in] ? 1e9 * [[lindex $in 0] slack] : 1e9}]
    if {$out_slack < $out_min || $hold_slack < $hold_min} {
      incr skipped
      continue
    }
    set clock_sta_pin {}
    foreach sta_pin [get_pins -of_objects $cell] {
      if {[get_property $sta_pin lib_pin_name] eq "CLK"} {
        set clock_sta_pin $sta_pin
      }
    }
    dict lappend groups [$leaf getName] [list $inst $latency $clock_sta_pin]
  }
  set added 0
  set moved 0
  foreach leaf_name [dict keys $groups] {
    set members [dict get $groups $leaf_name]
    set worst 0.0
    set x 0
    set y 0
    set pins {}
    foreach member $members {
      lassign $member inst latency clock_sta_pin
      set worst [expr {max($worst, $latency)}]
      lassign [[eco_clock_pin $inst] getAvgXY] ok px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins $clock_sta_pin
    }
    if {$worst + $buffer_delay > $latest} {
      puts [format "eco: leaf %s at %.3f ns keeps its %d flops" $leaf_name $worst [llength $members]]
      incr skipped [llength $members]
      continue
    }
    set count [llength $members]
    set name eco_skew_$added
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $leaf_name] -load_pins $pins \
      -location [list [eco_um [expr {$x / $count}]] [eco_um [expr {$y / $count}]]] \
      -buffer_name $name -net_name ${name}_net
    # The tool may add a number to the names given: take the buffer from a flop's clock net
    set buffer [[[[eco_clock_pin [lindex $members 0 0]] getNet] getFirstOutput] getInst]
    $buffer setDoNotTouch 1
    puts [format "eco: %s on leaf %s (%.3f ns) for %d flops" [$buffer getName] $leaf_name $worst $count]
    incr added
    incr moved $count
  }
  puts "eco: useful skew, [llength $ends] endpoints under $below ns, $moved flops behind $added buffers, $skipped left"
  return $added
}

# 5. Clock trim on the extraction. The tree step balances each gated group
#    at its gate on the placement estimate; after routing, wires that the
#    router put on met1 and met2 moved groups by up to 0.44 ns against that
#    estimate (run clean-ebe1aca). Here, on the extracted wires, each
#    core_clk gate moves along DEMOD_GATE_STEPS until its group lies between
#    the earliest ungated register (or the balance before the latest, if
#    that is later) and the tolerance after the latest. A step that
#    overshoots is taken back and the gate stays. An SRAM gate moves only
#    when its clk0 lies outside that window. The delay cells stand beside
#    the gate and load the clock net about as the gate's own pin did, so the
#    wires that decide the timing keep their extraction. When leaf steps
#    are given (flow/config.mk, DEMOD_ECO_LEAF_STEPS), before the gates
#    each leaf of the register tree whose earliest register lies more than
#    the leaf balance before the latest takes a chain of the leaf steps in
#    front of it, and after them each leaf of a gated tree likewise, since
#    a gate moves its whole group and the largest groups' leaves spread
#    over up to 0.34 ns. On the tree stage's database of run tree-r22b, by
#    its placement estimate, the trim took all core_clk sinks from 2.733 to
#    3.193 ns to 2.941 to 3.210 ns (scratch trial; the estimate made again
#    after each round, since a net whose pins change loses its wires).

# Clock pins below a net, through the tree's buffers and inverters
proc eco_tree_sinks {net depth} {
  set sinks {}
  if {$net eq "NULL" || $depth > 12} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *lclkp* [$master getName]])} {
      if {[[$iterm getMTerm] getName] in {CLK clk0}} {
        lappend sinks $iterm
      }
      continue
    }
    if {[string match "sky130_fd_sc_hd__clk*" [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend sinks {*}[eco_tree_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $sinks
}

# Earliest and latest rising arrival over clock pins (ns)
proc eco_arrivals {iterms} {
  set times [lmap iterm $iterms {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
  }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The tree step's name for a gate's cells
proc eco_gate_tag {gate} {
  set path [regsub {\.u_cell$} [string map {\\ ""} [$gate getName]] ""]
  return core_clk_[string trim [regsub -all {[^A-Za-z0-9]+} $path _] _]
}

# Delay cells named after tag in front of an input pin, from the clock net on
proc eco_chain {pin tag} {
  set chain {}
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${tag}* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Replace the chain in front of an input pin with a list of cells (none for
# no chain), each named after tag and placed beside the pin's cell; returns
# the nets whose pins changed
proc eco_put_chain {pin tag cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach delay [lreverse [eco_chain $pin $tag]] {
    set delay_net [$pin getNet]
    set clock_net [[$delay findITerm A] getNet]
    $delay setDoNotTouch 0
    $pin disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    $pin connect $clock_net
  }
  set changed [list [$pin getNet]]
  if {$cells ne "none"} {
    lassign [[$pin getInst] getLocation] x y
    set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set core [$block getCoreArea]
    set y [expr {$y + $site_height <= [$core yMax] - $site_height ? $y + $site_height : $y - $site_height}]
    set index 0
    foreach cell [split $cells +] {
      set delay [odb::dbInst_create $block [$db findMaster $cell] [expr {$index ? "${tag}_$index" : $tag}]]
      # A new cell may take the name, cell and place of one that the tree
      # stage made and legalized elsewhere; the caller neither locks nor
      # keeps the wires of a cell listed here (in run tree-r22b, five such
      # cells were locked on top of others and failed the placement check)
      set ::eco_trim_cells([$delay getName]) 1
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect [$pin getNet]
      set delay_net [odb::dbNet_create $block [$delay getName]_clock]
      $delay_net setSigType CLOCK
      foreach iterm [$delay getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $delay_net
        }
      }
      $pin disconnect
      $pin connect $delay_net
      $delay setDoNotTouch 1
      lappend changed $delay_net
      incr index
    }
  }
  return $changed
}

# Row of DEMOD_GATE_STEPS that a gate stands at, 0 for an sdlclkp_4 alone,
# or -1 when its cells match no row
proc eco_gate_row {gate steps} {
  set chain [lmap inst [eco_chain [$gate findITerm CLK] [eco_gate_tag $gate]_delay] {[$inst getMaster] getName}]
  set now [list [[$gate getMaster] getName] [expr {[llength $chain] ? [join $chain +] : "none"}]]
  if {$now eq [list sky130_fd_sc_hd__sdlclkp_4 none]} {
    return 0
  }
  for {set k 1} {2 * $k <= [llength $steps]} {incr k} {
    if {[lrange $steps [expr {2 * $k - 2}] [expr {2 * $k - 1}]] eq $now} {
      return $k
    }
  }
  return -1
}

# Put a gate at row k; returns the nets whose pins changed
proc eco_set_gate_row {gate k steps} {
  lassign [expr {$k ? [lrange $steps [expr {2 * $k - 2}] [expr {2 * $k - 1}]] : {sky130_fd_sc_hd__sdlclkp_4 none}}] gate_cell delay_cells
  # The tree's cells are do-not-touch, which the database's edits refuse
  set marked [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set changed {}
  if {[[$gate getMaster] getName] ne $gate_cell} {
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend changed [$iterm getNet]
      }
    }
  }
  lappend changed {*}[eco_put_chain [$gate findITerm CLK] [eco_gate_tag $gate]_delay $delay_cells]
  $gate setDoNotTouch $marked
  return $changed
}

# Row of the leaf steps that a register tree leaf stands at, 0 for none,
# -1 for no row; the steps come in pairs as the gates' do, the first of each
# pair unused
proc eco_leaf_row {leaf steps} {
  set chain [lmap inst [eco_chain [$leaf findITerm A] [$leaf getName]_delay] {[$inst getMaster] getName}]
  if {![llength $chain]} {
    return 0
  }
  for {set k 1} {2 * $k <= [llength $steps]} {incr k} {
    if {[lindex $steps [expr {2 * $k - 1}]] eq [join $chain +]} {
      return $k
    }
  }
  return -1
}

proc eco_set_leaf_row {leaf k steps} {
  set marked [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  set changed [eco_put_chain [$leaf findITerm A] [$leaf getName]_delay [expr {$k ? [lindex $steps [expr {2 * $k - 1}]] : "none"}]]
  $leaf setDoNotTouch $marked
  return $changed
}

# Step branches towards a window, one row a round. Each branch is a list of
# name, cell, row procedure, setter, steps, sinks and whether the tolerance
# is left out (an SRAM gate); window is a command that returns
# {floor ceiling tolerance} for the current timing, and refresh a command
# that gives the timer its wires again after each round's edits: a net whose
# pins change loses its parasitics, and with the side root or a quarter
# bare, the groups below it read up to 0.4 ns early. Returns the nets whose
# pins changed.
proc eco_trim_phase {label branches window refresh max_rounds} {
  set settled {}
  set direction {}
  set touched {}
  for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [{*}$window] floor ceiling tolerance
    set moves {}
    foreach branch $branches {
      lassign $branch name cell row_proc set_proc steps sinks strict
      if {$name in $settled} {
        continue
      }
      lassign [eco_arrivals $sinks] first last
      set late [expr {$last > $ceiling + ($strict ? 0.0 : $tolerance)}]
      set early [expr {$first < $floor}]
      set k [$row_proc $cell $steps]
      set last_row [expr {[llength $steps] / 2}]
      set was [expr {[dict exists $direction $name] ? [dict get $direction $name] : 0}]
      if {$late && $k > 0} {
        dict set moves $name [list $branch [expr {$k - 1}] -1]
        if {$was > 0} {
          lappend settled $name
        }
      } elseif {$early && $k < $last_row && $was >= 0} {
        dict set moves $name [list $branch [expr {$k + 1}] 1]
      }
    }
    puts [format "eco: clock trim of the %s, round %d, window %.3f to %.3f ns, %d stepped" \
      $label $round $floor $ceiling [dict size $moves]]
    if {![dict size $moves]} {
      break
    }
    dict for {name move} $moves {
      lassign $move branch k step
      lassign $branch name cell row_proc set_proc steps
      foreach net [$set_proc $cell $k $steps] {
        dict set touched [$net getName] 1
      }
      dict set direction $name $step
    }
    {*}$refresh
  }
  return [dict keys $touched]
}

# Window of the gates: from the earliest ungated register, or the gate
# balance before the latest if that is later, to the tolerance after the latest
proc eco_gate_window {ungated balance tolerance} {
  lassign [eco_arrivals $ungated] first last
  return [list [expr {max($first, $last - $balance)}] $last $tolerance]
}

proc eco_clock_trim {gate_steps balance tolerance max_rounds refresh {leaf_steps {}} {leaf_balance 0.0} {gated_leaf_steps {}}} {
  set block [ord::get_db_block]

  # Ungated registers: the clock pins on the register tree's leaves
  set ungated {}
  set leaf_registers {}
  foreach inst [$block getInsts] {
    if {![string match core_clk_root_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
            && [$master isSequential] && ![string match *lclkp* [$master getName]]} {
          lappend ungated $load
          dict lappend leaf_registers [$inst getName] $load
        }
      }
    }
  }
  set leaves {}
  if {[llength $leaf_steps]} {
    dict for {name registers} $leaf_registers {
      set leaf [$block findInst $name]
      if {[eco_leaf_row $leaf $leaf_steps] < 0} {
        utl::error FLW 953 "eco: clock leaf $name stands at no row of the leaf steps"
      }
      lappend leaves [list $name $leaf eco_leaf_row eco_set_leaf_row $leaf_steps $registers 1]
    }
  }
  if {![llength $ungated]} {
    utl::error FLW 951 "eco: clock trim found no register on the register tree's leaves"
  }

  # core_clk gates: those fed by a core_clk tree cell, directly or through their delay cells
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match *lclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match core_clk_* [[$driver getInst] getName]]} {
      continue
    }
    set below [eco_tree_sinks [[$inst findITerm GCLK] getNet] 0]
    if {![llength $below]} {
      continue
    }
    if {[eco_gate_row $inst $gate_steps] < 0} {
      utl::error FLW 952 "eco: clock gate [$inst getName] stands at no row of DEMOD_GATE_STEPS"
    }
    lappend gates [list [$inst getName] $inst eco_gate_row eco_set_gate_row $gate_steps $below \
      [[[[lindex $below 0] getInst] getMaster] isBlock]]
  }
  lassign [eco_arrivals $ungated] first last
  puts [format "eco: clock trim over %d ungated registers (%.3f to %.3f ns) and %d core_clk gates" \
    [llength $ungated] $first $last [llength $gates]]
  set touched {}
  if {[llength $leaves]} {
    # The leaves aim at the latest register as it was before the trim, since
    # a leaf that one step took past it would raise the window for the rest
    lassign [eco_arrivals $ungated] first last
    set touched [eco_trim_phase leaves $leaves [list list [expr {$last - $leaf_balance}] $last 0.0] $refresh $max_rounds]
  }
  lappend touched {*}[eco_trim_phase gates $gates [list eco_gate_window $ungated $balance $tolerance] $refresh $max_rounds]

  # Then the leaves of the gated trees, which the gate moves as one: the
  # largest groups' leaves spread over up to 0.34 ns by the estimate. Their
  # chains are steps of their own, since a gated leaf is a clkbuf_16.
  if {[llength $leaf_steps]} {
    set leaf_steps_kept $leaf_steps
    if {[llength $gated_leaf_steps]} {
      set leaf_steps $gated_leaf_steps
    }
    set gated_leaves {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match core_clk_* $name] || [string match core_clk_root_* $name] || [string match *_delay* $name]
          || [$inst findITerm A] eq "NULL"} {
        continue
      }
      set registers {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"
                && [$master isSequential] && ![string match *lclkp* [$master getName]]} {
              lappend registers $load
            }
          }
        }
      }
      if {![llength $registers]} {
        continue
      }
      if {[eco_leaf_row $inst $leaf_steps] < 0} {
        utl::error FLW 953 "eco: clock leaf $name stands at no row of the leaf steps"
      }
      lappend gated_leaves [list $name $inst eco_leaf_row eco_set_leaf_row $leaf_steps $registers 1]
    }
    lassign [eco_arrivals $ungated] first last
    lappend touched {*}[eco_trim_phase "gated leaves" $gated_leaves [list list [expr {$last - $leaf_balance}] $last 0.0] \
      $refresh $max_rounds]
    set leaf_steps $leaf_steps_kept

    # The register tree's leaves once more, since in a scratch trial on the
    # routed database of run clean-ebe1aca the earliest register moved from
    # 2.806 to 2.687 ns during the gated leaves' phase
    lappend touched {*}[eco_trim_phase "leaves, again" $leaves [list list [expr {$last - $leaf_balance}] $last 0.0] \
      $refresh $max_rounds]
  }

  # Report each branch that stepped and each group, then drop the wires of the nets whose pins changed
  lassign [eco_arrivals $ungated] first last
  set overall [list $first $last]
  foreach gate $gates {
    lassign $gate name inst row_proc set_proc steps sinks
    lassign [eco_arrivals $sinks] first_sink last_sink
    set overall [list [expr {min([lindex $overall 0], $first_sink)}] [expr {max([lindex $overall 1], $last_sink)}]]
    puts [format "eco: clock trim %s %.3f to %.3f ns, row %d" $name $first_sink $last_sink [eco_gate_row $inst $steps]]
  }
  puts [format "eco: clock trim, registers %.3f to %.3f ns, all core_clk sinks %.3f to %.3f ns" \
    $first $last {*}$overall]
  foreach net_name [lsort -unique $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength [lsort -unique $touched]]
}
