# Spare cell report

proc say {text} {
  puts "spare_report: $text"
}

proc fail {text} {
  puts "spare_report: FAIL, $text"
  exit 1
}

# Read a setting of the flow, joining continued lines
proc setting {config name} {
  set channel [open $config]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(.*)\$" $line -> value]} {
      return [string trim $value]
    }
  }
  fail "$config does not set $name"
}

try {
  # Database and settings
  if {![info exists ::env(SPARE_ODB)]} {
    fail "SPARE_ODB is not set"
  }
  set database $::env(SPARE_ODB)
  set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "flow/config.mk"}]
  foreach file [list $database $config] {
    if {![file readable $file]} {
      fail "missing input $file"
    }
  }
  set cells [setting $config DEMOD_SPARE_CELLS]
  set tie_name [setting $config DEMOD_SPARE_TIE]
  set limit [setting $config DEMOD_SPARE_REACH]
  if {![string is double -strict $limit] || $limit <= 0} {
    fail "DEMOD_SPARE_REACH is '$limit', not a positive number of um"
  }
  say "reading $database"
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Kinds and counts of a cluster
  proc kind {name} {
    return [regsub {^sky130_fd_sc_hd__(.*)_[0-9]+$} $name {\1}]
  }
  set kinds {}
  foreach {name count} $cells {
    dict incr kinds [kind $name] $count
  }

  # Standard-cell area: rows less macros, their halos and hard blockages
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend blocked [list [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
      [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
  }
  set edges {}
  set area 0.0
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach rectangle $blocked {
      lassign $rectangle bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach span $spans {
        lassign $span x0 x1
        if {$bx1 <= $x0 || $bx0 >= $x1} {
          lappend kept $span
          continue
        }
        if {$bx0 > $x0} {
          lappend kept [list $x0 $bx0]
        }
        if {$bx1 < $x1} {
          lappend kept [list $bx1 $x1]
        }
      }
      set spans $kept
    }
    foreach span $spans {
      lassign $span x0 x1
      dict lappend edges [$box yMin] $span
      dict lappend edges [$box yMax] $span
      set area [expr {$area + double($x1 - $x0) * $row_height}]
    }
  }
  if {![dict size $edges]} {
    fail "the database has no rows"
  }
  say [format "%.3f mm2 of standard-cell area" [expr {$area / $dbu / $dbu / 1e6}]]

  # Spares by kind, and those still free: every input on a tie cell's
  # net and no output read
  set clusters {}
  set total {}
  set free {}
  set loose {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    dict incr clusters $cluster
    set master [[$inst getMaster] getName]
    set kind [kind $master]
    dict incr total $kind
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![$inst isDoNotTouch]} {
      lappend loose "[$inst getName] ([$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? "" : ", not dont_touch"}])"
    }
    if {$master eq $tie_name} {
      continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $tie_name} {
          set unused 0
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set unused 0
      }
    }
    if {$unused} {
      set box [$inst getBBox]
      dict lappend free $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  say "[dict size $clusters] clusters, [tcl::mathop::+ 0 {*}[dict values $total]] cells named spare_*"

  # Largest distance (width plus height) from the rows to the nearest point
  # Along a row edge the distance is the lower envelope of one cone per
  # point, so its maximum lies at a span end or where two neighbouring cones
  # meet. A point inside a row is at most half a row height further than the
  # nearer edge, which is added.
  proc farthest {points} {
    global edges row_height
    if {![llength $points]} {
      return Inf
    }
    set sorted [lsort -integer -index 0 $points]
    set worst 0.0
    dict for {y spans} $edges {
      set hull {}
      foreach point $sorted {
        lassign $point px py
        set height [expr {abs($y - $py)}]
        set kept 1
        while {[llength $hull]} {
          lassign [lindex $hull end] hx hh
          if {$hh + $px - $hx <= $height} {
            set kept 0
            break
          }
          if {$height + $px - $hx <= $hh} {
            set hull [lrange $hull 0 end-1]
            continue
          }
          break
        }
        if {$kept} {
          lappend hull [list $px $height]
        }
      }
      foreach span $spans {
        lassign $span x0 x1
        foreach x [list $x0 $x1] {
          set nearest Inf
          foreach cone $hull {
            lassign $cone hx hh
            set nearest [expr {min($nearest, abs($x - $hx) + $hh)}]
          }
          set worst [expr {max($worst, $nearest)}]
        }
        for {set i 1} {$i < [llength $hull]} {incr i} {
          lassign [lindex $hull [expr {$i - 1}]] ax ah
          lassign [lindex $hull $i] bx bh
          set x [expr {($ax + $bx + $bh - $ah) / 2.0}]
          if {$x >= $x0 && $x <= $x1} {
            set worst [expr {max($worst, ($bx - $ax + $ah + $bh) / 2.0)}]
          }
        }
      }
    }
    return [expr {$worst + $row_height / 2.0}]
  }

  # Results
  puts ""
  say "distance = width plus height from any point of the rows to the centre of the nearest free spare of the kind"
  say [format "%-8s %8s %6s %6s %12s %8s  %s" kind each cells free distance limit result]
  set failures 0
  set clusters_found [dict size $clusters]
  dict for {kind count} $kinds {
    set found [expr {[dict exists $total $kind] ? [dict get $total $kind] : 0}]
    set points [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
    set distance [expr {[farthest $points] / $dbu}]
    set ok [expr {$distance <= $limit && $found == $count * $clusters_found}]
    if {!$ok} {
      incr failures
    }
    say [format "%-8s %8d %6d %6d %9.1f um %5.0f um  %s" $kind $count $found [llength $points] $distance $limit \
      [expr {$ok ? "ok" : "FAIL"}]]
  }
  set ties [expr {[dict exists $total [kind $tie_name]] ? [dict get $total [kind $tie_name]] : 0}]
  set ok [expr {$ties == $clusters_found}]
  if {!$ok} {
    incr failures
  }
  say [format "%-8s %8d %6d %6s %12s %8s  %s" [kind $tie_name] 1 $ties - - - [expr {$ok ? "ok" : "FAIL"}]]
  puts ""
  say "[llength $loose] spares not both fixed and dont_touch"
  foreach entry [lrange $loose 0 9] {
    say "  $entry"
  }
} on error {message} {
  puts "spare_report: FAIL, error: $message"
  exit 1
}

if {$clusters_found == 0} {
  fail "no spare cells in $database"
}
if {[llength $loose]} {
  fail "[llength $loose] spares may be moved or resized"
}
if {$failures} {
  fail "$failures kinds short of their count or farther than $limit um from some point of the rows"
}
say "PASS, every point of the rows within $limit um of a free spare of each kind"
