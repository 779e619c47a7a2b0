# ============================================================================
# check_views_common.tcl    Report lines and sign-off port slack
# ============================================================================

set faults 0

proc fault {text} {
  global faults check
  puts "FAIL $check: $text"
  incr faults
}

proc pass {text} {
  global check
  puts "PASS $check: $text"
}

# Sign-off's timing report lists each endpoint's worst path with its
# startpoint. An output's slack is its own endpoint's, and an input's the
# least of the endpoints whose worst path it starts. Keys are side,port and
# values ps.
proc signoff_port_slack {file} {
  set worst [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [split $line \t]
    if {[lindex $words 0] ne "slack"} {
      continue
    }
    lassign $words - side role outside slack end start
    if {$outside} {
      set port $end
    } elseif {[string first / $start] < 0} {
      set port $start
    } else {
      continue
    }
    set slack [expr {$slack * 1000}]
    if {![dict exists $worst $side,$port] || $slack < [dict get $worst $side,$port]} {
      dict set worst $side,$port $slack
    }
  }
  close $channel
  return $worst
}
