# Converter lane report

set report lane_report
set script_dir [file dirname [info script]]

proc uncertainty_of {from to check} {
  foreach scope {between clock} {
    if {[dict exists $::uncertainty $scope $from $to $check]} {
      return [dict get $::uncertainty $scope $from $to $check]
    }
  }
  return 0.0
}

try {
  source [file join $script_dir load_corner.tcl]
  set deviation_limit [limit LANE_DEVIATION_LIMIT 0.5]
  foreach name {rx_fclk rx_data[0]} {
    if {![llength [get_ports -quiet $name]]} {
      fail "port $name not found"
    }
  }
  set clock [sta::find_clock rx_fclk]
  if {$clock eq "NULL"} {
    fail "clock rx_fclk not found"
  }

  # Find the capture flops from the ports
  set flops [capture_flops]
  foreach lane [dict keys $flops] {
    say "lane $lane: rise [lindex [dict get $flops $lane rise] 0], fall [lindex [dict get $flops $lane fall] 0]"
  }

  # Take the converter window and the clock uncertainty from the constraints as read
  set sdc_channel [file tempfile sdc_copy lane_report.sdc]
  close $sdc_channel
  write_sdc $sdc_copy
  set sdc_lines [split [read [set channel [open $sdc_copy]]] "\n"]
  close $channel
  file delete $sdc_copy
  set input_delay {}
  set uncertainty {}
  foreach line $sdc_lines {
    if {[regexp {^set_input_delay (\S+) -clock \[get_clocks \{rx_fclk\}\] (.*)\[get_ports \{(rx_data[^\}]*)\}\]$} $line -> value options ports]} {
      if {[string match "*-reference_pin*" $options]} {
        fail "the converter input delay has a reference pin, which this report does not handle: $line"
      }
      set options [split [string trim $options]]
      set source [expr {"-clock_fall" in $options ? "fall" : "rise"}]
      foreach side {min max} {
        if {"-$side" in $options || ("-min" ni $options && "-max" ni $options)} {
          foreach port $ports {
            set key [list $port $source $side]
            if {![dict exists $input_delay $key]} {
              dict set input_delay $key $value
            } else {
              dict set input_delay $key [tcl::mathfunc::$side $value [dict get $input_delay $key]]
            }
          }
        }
      }
    } elseif {[regexp {^set_clock_uncertainty (?:-(setup|hold) )?(\S+) rx_fclk$} $line -> side value]} {
      foreach check [expr {$side eq "" ? {setup hold} : $side}] {
        foreach from {rise fall} {
          foreach to {rise fall} {
            dict set uncertainty clock $from $to $check $value
          }
        }
      }
    } elseif {[regexp {^set_clock_uncertainty -(rise_|fall_)?from \[get_clocks \{rx_fclk\}\] -(rise_|fall_)?to \[get_clocks \{rx_fclk\}\]\s+(?:-(setup|hold) )?(\S+)$} $line -> from_edge to_edge side value]} {
      foreach check [expr {$side eq "" ? {setup hold} : $side}] {
        foreach from [expr {$from_edge eq "" ? {rise fall} : [string trim $from_edge _]}] {
          foreach to [expr {$to_edge eq "" ? {rise fall} : [string trim $to_edge _]}] {
            dict set uncertainty between $from $to $check $value
          }
        }
      }
    }
  }
  set period [ns [$clock period]]
  set rise_time [ns [$clock time rise]]
  set fall_time [ns [$clock time fall]]
  set gap(fall) [expr {$fall_time - $rise_time}]
  set gap(rise) [expr {$period - $gap(fall)}]
  set opposite {rise fall fall rise}
  foreach edge {rise fall} {
    set launch [dict get $opposite $edge]
    set before {}
    set after {}
    for {set lane 0} {$lane < 10} {incr lane} {
      set latest [list "rx_data\[$lane\]" $launch max]
      set earliest [list "rx_data\[$lane\]" $edge min]
      foreach key [list $latest $earliest] {
        if {![dict exists $input_delay $key]} {
          fail "no [lindex $key 2] input delay on [lindex $key 0] from the [lindex $key 1] edge of rx_fclk in the constraints"
        }
      }
      lappend before [expr {$gap($edge) - [dict get $input_delay $latest]}]
      lappend after [dict get $input_delay $earliest]
    }
    if {[llength [lsort -unique -real $before]] != 1 || [llength [lsort -unique -real $after]] != 1} {
      fail "the lanes have different windows at the $edge edge ([lsort -unique -real $before] before, [lsort -unique -real $after] after)"
    }
    set window($edge,before) [lindex $before 0]
    set window($edge,after) [lindex $after 0]
    set clock_uncertainty($edge,setup) [uncertainty_of $launch $edge setup]
    set clock_uncertainty($edge,hold) [uncertainty_of $edge $edge hold]
    say [format "%s edge: data valid %.3f ns before to %.3f ns after it, uncertainty %.3f ns setup, %.3f ns hold" \
      $edge $window($edge,before) $window($edge,after) $clock_uncertainty($edge,setup) $clock_uncertainty($edge,hold)]
  }

  # Check each capture flop with the constraints as read
  say "timing the capture flops against the converter window"
  for {set lane 0} {$lane < 10} {incr lane} {
    set port [get_ports "rx_data\[$lane\]"]
    foreach edge {rise fall} {
      set data_pin [lindex [dict get $flops $lane $edge] 1]
      foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -from $port -to $data_pin -path_delay $side]
        if {![llength $ends]} {
          fail "no $check check from rx_data\[$lane\] to [get_full_name $data_pin]"
        }
        set end [lindex $ends 0]
        set timing($lane,$edge,$check,slack) [ns [$end slack]]
        set timing($lane,$edge,$check,time) [ns [$end margin]]
      }
    }
  }

  # Time the ports from zero delay, so that an arrival is the path delay
  set_input_delay 0.0 -clock rx_fclk [get_ports {rx_data[*]}]
  sta::worst_slack_cmd max
  set zero_time [ns [$clock time rise]]

  # Measure data and clock at each capture flop
  say "measuring data arrival and clock latency"
  for {set lane 0} {$lane < 10} {incr lane} {
    foreach edge {rise fall} {
      lassign [dict get $flops $lane $edge] name data_pin clock_pin
      set vertex [lindex [$data_pin vertices] 0]
      set early {}
      set late {}
      foreach transition {rise fall} {
        foreach side {min max} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ rx_fclk \^ (?!\(clock)} [$path tag]]} {
              lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[ns [$path arrival]] - $zero_time}]
            }
          }
          $paths finish
        }
      }
      if {![llength $early] || ![llength $late]} {
        fail "no arrival from rx_data\[$lane\] at [get_full_name $data_pin]"
      }
      set latency [clock_latency $clock_pin rx_fclk]
      if {[llength $latency] != 1 || [lindex $latency 0 0] ne $edge} {
        fail "rx_fclk reaches [get_full_name $clock_pin] as '$latency', not on its $edge edge alone"
      }
      set row($lane,$edge) [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
        [lindex $latency 0 1] [lindex $latency 0 2]]
    }
  }

  # Lanes against the mean of their edge
  set over 0
  puts ""
  say "corner $corner, parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}], times in ns"
  say "late = data max - clock early, early = data min - clock late, deviation from the ten-lane mean of the edge, limit $deviation_limit ns"
  say [format "%4s %4s %9s %9s %9s %9s %9s %9s %9s %9s %9s %9s  %s" \
    lane edge "data min" "data max" "clk early" "clk late" late "late dev" early "early dev" "setup slk" "hold slk" result]
  foreach edge {rise fall} {
    set late_sum 0.0
    set early_sum 0.0
    for {set lane 0} {$lane < 10} {incr lane} {
      lassign $row($lane,$edge) data_min data_max clock_early clock_late
      set lane_late($lane) [expr {$data_max - $clock_early}]
      set lane_early($lane) [expr {$data_min - $clock_late}]
      set late_sum [expr {$late_sum + $lane_late($lane)}]
      set early_sum [expr {$early_sum + $lane_early($lane)}]
    }
    set mean($edge,late) [expr {$late_sum / 10}]
    set mean($edge,early) [expr {$early_sum / 10}]
    for {set lane 0} {$lane < 10} {incr lane} {
      lassign $row($lane,$edge) data_min data_max clock_early clock_late
      set late_deviation [expr {$lane_late($lane) - $mean($edge,late)}]
      set early_deviation [expr {$lane_early($lane) - $mean($edge,early)}]
      set ok [expr {abs($late_deviation) <= $deviation_limit && abs($early_deviation) <= $deviation_limit}]
      if {!$ok} {
        incr over
      }
      say [format "%4d %4s %9.3f %9.3f %9.3f %9.3f %9.3f %+9.3f %9.3f %+9.3f %9.3f %9.3f  %s" \
        $lane $edge $data_min $data_max $clock_early $clock_late $lane_late($lane) $late_deviation \
        $lane_early($lane) $early_deviation $timing($lane,$edge,setup,slack) $timing($lane,$edge,hold,slack) \
        [expr {$ok ? "ok" : "FAIL"}]]
    }
  }

  # Mean lane against the converter window
  puts ""
  say "setup margin = window before the edge - late - setup time - setup uncertainty"
  say "hold margin = early + window after the edge - hold time - hold uncertainty"
  say "before and after: converter window around the edge; setup, hold: Liberty times of the ten flops' checks, averaged"
  say "setup slk, hold slk: worst slack of the ten lanes as timed with the constraints"
  say [format "%4s %10s %10s %10s %10s %10s %10s %10s %10s %10s %10s %10s %10s" \
    edge "mean late" "mean early" "before" "after" "setup" "hold" "unc setup" "unc hold" "setup mrg" "hold mrg" "setup slk" "hold slk"]
  foreach edge {rise fall} {
    set setup_time 0.0
    set hold_time 0.0
    set worst_setup {}
    set worst_hold {}
    for {set lane 0} {$lane < 10} {incr lane} {
      set setup_time [expr {$setup_time + $timing($lane,$edge,setup,time) / 10}]
      set hold_time [expr {$hold_time + $timing($lane,$edge,hold,time) / 10}]
      lappend worst_setup $timing($lane,$edge,setup,slack)
      lappend worst_hold $timing($lane,$edge,hold,slack)
    }
    set setup_margin [expr {$window($edge,before) - $mean($edge,late) - $setup_time - $clock_uncertainty($edge,setup)}]
    set hold_margin [expr {$mean($edge,early) + $window($edge,after) - $hold_time - $clock_uncertainty($edge,hold)}]
    say [format "%4s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" \
      $edge $mean($edge,late) $mean($edge,early) $window($edge,before) $window($edge,after) \
      $setup_time $hold_time $clock_uncertainty($edge,setup) $clock_uncertainty($edge,hold) $setup_margin $hold_margin \
      [tcl::mathfunc::min {*}$worst_setup] [tcl::mathfunc::min {*}$worst_hold]]
  }
  puts ""
} on error {message} {
  puts "$report: FAIL, error: $message"
  exit 1
}

if {$over} {
  fail "$over of 20 capture flops deviate from their edge's mean by more than $deviation_limit ns at the $corner corner"
}
say "PASS, every lane within $deviation_limit ns of its edge's mean at the $corner corner"
