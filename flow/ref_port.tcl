# ============================================================================
# ref_port.tcl    Hold window of the reference port
# ============================================================================

# Cells from each reference input to its first register, the register
# included. A port reaches one register through a few buffers and at most one
# gate, so a longer walk means that the netlist is not what this step expects.
proc ref_port_cells {{ports ""}} {
  if {$ports eq ""} {
    set ports $::env(REF_PORTS)
  }
  set block [ord::get_db_block]
  set cells {}
  foreach port [get_ports $ports] {
    set name  [get_name $port]
    set nets  [list [$block findNet $name]]
    set found 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [lsearch -exact $cells $inst] >= 0} {
            continue
          }
          lappend cells $inst
          incr found
          if {[[$inst getMaster] isSequential]} {
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
      if {$found > 12} {
        flow_fail "reference port $name reaches more than 12 cells before a register"
      }
    }
  }
  return $cells
}

# Nets on the port's paths, kept from the general hold repair or given back
# to it. Each buffer that the repair adds there takes about 7 ps of the
# port's window, since it loses more delay from SS to FF than the tree, so
# only the window step below puts buffers on these nets.
proc ref_port_keep {keep} {
  foreach inst [ref_port_cells] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $keep
      }
    }
  }
}

# Worst slack from a port over every scene, in ps
proc ref_port_slack {port side} {
  set ends [find_timing_paths -from $port -path_delay $side -sort_by_slack]
  if {![llength $ends]} {
    flow_fail "no timed path from [get_name $port]"
  }
  get_property [lindex $ends 0] slack
}

# Register inputs of the ports where one more buffer raises the worse of
# hold and setup. Hold is taken less its bias, by which the flow's extraction
# reads a hold end above sign-off's, and the buffer costs setup its cost.
proc ref_port_short {} {
  set pins {}
  foreach port [get_ports $::env(REF_PORTS)] {
    set hold  [ref_port_slack $port min]
    set setup [ref_port_slack $port max]
    if {$setup - $::env(REF_HOLD_SETUP_COST) > $hold - $::env(REF_HOLD_BIAS)} {
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        lappend pins [get_full_name $pin]
      }
    }
  }
  return $pins
}

# Cells on the port's paths that are not SLVT yet
proc ref_port_unswapped {} {
  set count 0
  foreach inst [ref_port_cells] {
    if {[regexp {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# The port's window is set by setup at SS and hold at FF. RVT cells run about
# 2.5 times faster at FF than at SS, and the clock tree only about 1.6 times,
# so RVT hold delay that meets FF takes more than setup leaves at SS. SLVT
# cells change less with the corner, and the SLVT flop needs 9 ps less setup
# for 0.4 ps more hold. Every cell on the way is swapped to SLVT, and SLVT
# buffers go in front of each register while they raise the worse side.
proc ref_port_window {estimate} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [ref_port_cells] {
    if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
      set master [$db findMaster ${stem}SL]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        incr swapped
      }
    }
  }
  if {$estimate} {
    estimate_parasitics -placement
  }

  set added 0
  for {set round 1} {$round <= 4} {incr round} {
    set pins [ref_port_short]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $::env(REF_HOLD_CELL) -load_pins [get_pins $pin] \
        -buffer_name ref_hold -net_name ref_hold
      incr added
    }
    if {$estimate} {
      estimate_parasitics -placement
    }
  }

  set resized 0
  if {!$estimate} {
    set resized [ref_port_tune]
  }

  puts "ref_port: $swapped cells swapped to SLVT, $added $::env(REF_HOLD_CELL) added, $resized cells resized"
  foreach port [get_ports $::env(REF_PORTS)] {
    set hold  [ref_port_slack $port min]
    set setup [ref_port_slack $port max]
    puts [format "ref_port: %-12s setup %6.1f ps, hold %6.1f ps, margin %5.1f ps" \
      [get_name $port] $setup $hold [ref_port_margin $port]]
  }
  return [expr {$swapped + $added + $resized}]
}

# Margin of a port over the specification's window at sign-off (hold at FF
# REF_HOLD_GOAL, setup at SS REF_SETUP_GOAL), in ps. This extraction reads
# hold up to REF_HOLD_BIAS above sign-off, and setup up to -REF_SETUP_BIAS
# above it. The offsets follow the clock tree: with ICGx2 bank gates sign-off
# read setup 6.4 to 7.7 ps above the flow and hold 2.3 to 2.9 ps below it
# (run signoff-11, section 5); with the ICGx3 bank gates of this flow it read
# setup 1.5 to 7.0 ps below the flow and hold 0.2 ps below to 2.3 ps above
# it on the 17 ends (run recover-01, trial ck1), and 2.0 to 5.8 ps below and
# 0.2 to 1.8 ps above with these biases (run recover-02, trial ck5).
# The flow's own setup reading stays REF_SETUP_FLOOR clear of zero as well,
# since the ECO stage fails on a negative one.
proc ref_port_margin {port} {
  set setup [ref_port_slack $port max]
  set hold  [expr {[ref_port_slack $port min] - $::env(REF_HOLD_BIAS) - $::env(REF_HOLD_GOAL)}]
  expr {min($hold, $setup + $::env(REF_SETUP_BIAS) - $::env(REF_SETUP_GOAL), $setup - $::env(REF_SETUP_FLOOR))}
}

# Ports whose margin is under REF_TUNE_MARGIN
proc ref_port_untuned {} {
  set count 0
  foreach port [get_ports $::env(REF_PORTS)] {
    if {[ref_port_margin $port] < $::env(REF_TUNE_MARGIN)} {
      incr count
    }
  }
  return $count
}

# A whole buffer moves a port by about 7 ps of hold and 14 ps of setup at a
# time, more than the port's margin. The buffers on each port's path (its
# input buffer and the buffers above) are resized among the SLVT buffers of
# REF_TUNE_CELLS, one at a time, keeping the size that raises the port's
# margin most, for up to REF_TUNE_ROUNDS rounds. The sizes differ by 0.5 to
# 4 ps of hold. A simple gate on the path, such as the AND of ref_valid's
# synchronous reset, is resized among the SLVT sizes of its own function as
# well, since its delay sits in that port's window and the buffers alone can
# leave the port short of setup. Cells are only resized, so the port's logic
# is unchanged.
proc ref_port_tune {} {
  set db [ord::get_db]
  set masters {}
  foreach name $::env(REF_TUNE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      flow_fail "no cell $name for the reference port's window"
    }
    lappend masters $master
  }
  set resized 0
  foreach port [get_ports $::env(REF_PORTS)] {
    set cells {}
    set choices {}
    foreach inst [ref_port_cells [get_name $port]] {
      if {[lsearch -exact $masters [$inst getMaster]] >= 0} {
        lappend cells $inst
        lappend choices $masters
      } elseif {[regexp {^(AND2|AND3|OR2|NAND2|NOR2)x[0-9]+_ASAP7_75t_SL$} [[$inst getMaster] getName] -> family]} {
        set sizes {}
        foreach size {1 2 3 4 5 6} {
          set master [$db findMaster ${family}x${size}_ASAP7_75t_SL]
          if {$master ne "NULL"} {
            lappend sizes $master
          }
        }
        lappend cells $inst
        lappend choices $sizes
      }
    }
    set best [ref_port_margin $port]
    set start $best
    for {set round 1} {$round <= $::env(REF_TUNE_ROUNDS)} {incr round} {
      set move {}
      foreach inst $cells candidates $choices {
        set own [$inst getMaster]
        foreach master $candidates {
          if {$master eq $own} {
            continue
          }
          $inst swapMaster $master
          set margin [ref_port_margin $port]
          if {$margin > $best + 0.1} {
            set best $margin
            set move [list $inst $master]
          }
        }
        $inst swapMaster $own
      }
      if {![llength $move]} {
        break
      }
      lassign $move inst master
      $inst swapMaster $master
      incr resized
    }
    if {$best > $start} {
      puts [format "ref_port: %-12s margin %5.1f -> %5.1f ps" [get_name $port] $start $best]
    }
  }
  return $resized
}
