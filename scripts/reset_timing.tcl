# hresetn release timing

set report reset_timing
set script_dir [file dirname [info script]]

# Asynchronous reset pins reached from the hresetn port through buffers and gates
proc reset_pins {} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm hresetn]
  if {$bterm eq "NULL"} {
    fail "port hresetn not found"
  }
  set pins {}
  foreach iterm [sequential_loads [$bterm getNet] 0] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "pin $name is in the database but not in the timing graph"
    }
    if {[get_property $pin direction] eq "input" && [regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]]} {
      lappend pins $name
    }
  }
  return $pins
}

# Check of the worst path from hresetn to one pin, as {check clock slack}
proc reset_check {pin side} {
  sta::redirect_string_begin
  report_checks -from [get_ports hresetn] -to [get_pins $pin] -path_delay $side -format full -digits 3
  set text [sta::redirect_string_end]
  set check ""
  set clock ""
  set slack ""
  foreach line [split $text "\n"] {
    if {[regexp {library (recovery|removal) time} $line -> found]} {
      set check $found
    } elseif {[regexp {library (setup|hold) time} $line -> found]} {
      set check $found
    } elseif {$clock eq "" && [regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $line -> found]} {
      set clock $found
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> found]} {
      set slack $found
    }
  }
  if {[string match "*No paths found*" $text]} {
    return [list none "" ""]
  }
  if {$check eq "" || $slack eq ""} {
    fail "unread report for $pin ($side):\n$text"
  }
  return [list $check $clock $slack]
}

try {
  source [file join $script_dir load_corner.tcl]
  set pins [reset_pins]
  set least [expr {[info exists ::env(RESET_TIMING_LEAST)] ? $::env(RESET_TIMING_LEAST) : 9}]
  say "[llength $pins] asynchronous reset pins reached from hresetn"

  # Require a recovery and a removal check against hclk at every pin that
  # the mode times. Pins behind the test-mode bypass of reset_sync have no
  # path under case analysis.
  set missing 0
  set timed 0
  foreach pin $pins {
    lassign [reset_check $pin max] check clock slack
    lassign [reset_check $pin min] hold_check hold_clock hold_slack
    if {$check eq "none" && $hold_check eq "none"} {
      continue
    }
    incr timed
    set good [expr {$check eq "recovery" && $clock eq "hclk" && $hold_check eq "removal" && $hold_clock eq "hclk"}]
    say [format "%-60s max %s %s %s, min %s %s %s%s" $pin $check $clock $slack $hold_check $hold_clock $hold_slack \
      [expr {$good ? "" : "  FAIL"}]]
    if {!$good} {
      incr missing
    }
  }
  say "$timed pins timed from hresetn in this mode"
  if {$timed < $least} {
    fail "only $timed reset pins timed from hresetn, expected at least $least"
  }
  if {$missing} {
    fail "$missing of $timed timed reset pins lack a recovery or removal check against hclk"
  }
  say "PASS, every reset pin that hresetn drives has recovery and removal checks against hclk"
} on error {message} {
  fail "script error: $message"
}
