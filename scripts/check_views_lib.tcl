# ============================================================================
# check_views_lib.tcl    Liberty view against the sign-off port timing
# ============================================================================

set platform $::env(PLATFORM_DIR)
set library  $::env(VIEWS_LIB)
set corner   $::env(VIEWS_CORNER)
set mode     $::env(VIEWS_MODE)
set arrivals $::env(VIEWS_ARRIVAL)
set netlist  $::env(VIEWS_NETLIST)
set timing   $::env(SIGNOFF_TIMING)/$mode/$corner/sta.tsv
set report   $::env(SIGNOFF_TIMING)/../report.json
set database $::env(VIEWS_DEF)
set work     $::env(VIEWS_WORK)
set check    "lib $corner $mode"
source [file join [file dirname [info script]] check_views_common.tcl]

# The view leaves out the clock port's driver and its derate, which sign-off
# counts on both the launch and the capture side. That moves port slack by
# up to 7 ps at SS, so a port may differ from sign-off by this much.
set tolerance 10.0

foreach file [list $library $arrivals $netlist $timing $report $database] {
  if {![file isfile $file]} {
    fault "no file $file"
    exit 1
  }
}

# The sign-off run must have judged the database that the views come from.
set channel [open $report]
set inputs [read $channel]
close $channel
if {![regexp "\"[string map {. \\.} $database]\": \"(\[0-9a-f\]+)\"" $inputs -> judged]} {
  fault "$report names no input $database"
  exit 1
}
if {[lindex [exec sha256sum $database] 0] ne $judged} {
  fault "sign-off judged another $database than the one the views come from"
  exit 1
}
pass "sign-off's run judged $database, the views' database"

# ----------------------------------------------------------------------------
# View in a harness
# ----------------------------------------------------------------------------

# The ports' drivers are the kit's buffers, read first, so that the session
# keeps the kit's time unit.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $library

set ports {}
set declarations {}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  }
}
close $channel

file mkdir $work
set harness $work/harness.v
set channel [open $harness w]
puts $channel "module harness ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  otdr u_otdr ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $harness
link_design harness

# ----------------------------------------------------------------------------
# Sign-off's constraints and port slack
# ----------------------------------------------------------------------------

# Sign-off counts each port budget from the register nearest the mean clock
# arrival, from its late arrival for a -max delay and its early arrival for a
# -min delay. The view's session measured them from the bare clock pins.
set channel [open $arrivals]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+mean\s+(\S+)\s+early\s+(\S+)\s+late\s+(\S+)} $line -> clock mean early late]} {
    set arrival($clock,-min) $early
    set arrival($clock,-max) $late
    puts [format "  insertion %-9s mean %6.1f ps, early %6.1f, late %6.1f" $clock $mean $early $late]
  }
}
close $channel
foreach clock {clk ring_clk} {
  if {![info exists arrival($clock,-max)]} {
    fault "no arrival of $clock in $arrivals"
    exit 1
  }
}

proc object {word} {
  lindex [split $word :] end
}

set clocks {}
set held {}
set drivers {}
set channel [open $timing]
while {[gets $channel line] >= 0} {
  set words [split $line \t]
  if {[lindex $words 0] ne "sdc"} {
    continue
  }
  set command [lindex $words 1]
  set target  [object [lindex $words end]]
  switch -- $command {
    create_clock {
      lassign $words - - - name - period
      create_clock -name $name -period [expr {$period * 1000}] [get_ports $target]
      lappend clocks $target
    }
    set_clock_uncertainty {
      lassign $words - - side value
      set_clock_uncertainty $side [expr {$value * 1000}] [get_clocks $target]
    }
    set_timing_derate {
      # The SRAMs are inside the view, so their own derates are too.
      if {![string match *:* [lindex $words end]]} {
        set_timing_derate {*}[lrange $words 2 end-1] [lindex $words end]
      }
    }
    set_driving_cell {
      lappend drivers $target [lrange $words 2 5]
    }
    set_load {
      set_load [lindex $words end-1] [get_ports $target]
    }
    set_case_analysis {
      lappend held $target [lindex $words 2]
    }
    set_input_delay - set_output_delay {
      lassign $words - - value - clock side
      set clock [object $clock]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      $command -clock $clock $side -add_delay \
        [expr {$value * 1000 + $sign * $arrival($clock,$side)}] [get_ports $target]
    }
  }
}
close $channel
array set signoff [signoff_port_slack $timing]

# The view's clock pins have no driver, as at the top.
foreach {port cell} $drivers {
  if {$port ni $clocks} {
    set_driving_cell {*}$cell [get_ports $port]
  }
}
foreach {port value} $held {
  set_case_analysis $value [get_ports $port]
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port by port
# ----------------------------------------------------------------------------

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Worst path end of a port, with its slack and the arc at the pin: setup or
# hold time from the clock edge at the clk pin, or the clock-to-output delay.
proc port_timing {port side} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set ends [find_timing_paths -from $object -path_delay $side -group_path_count 10 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $object -path_delay $side -group_path_count 10]
  }
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  if {[get_property $object direction] eq "output"} {
    set arc [ps [$worst data_arrival_time]]
  } elseif {$side eq "max"} {
    set arc [expr {[ps [$worst margin]] - [ps [$worst target_clk_delay]]}]
  } else {
    set arc [expr {[ps [$worst margin]] + [ps [$worst target_clk_delay]]}]
  }
  list [ps [$worst slack]] $arc
}

set compared 0
set apart {}
array set group {}
foreach key [lsort -dictionary [array names signoff]] {
  lassign [split $key ,] side port
  if {$port in {rst_n ring_rst_n}} {
    continue
  }
  set found [port_timing $port $side]
  if {![llength $found]} {
    fault "$port has no $side arc in the view"
    continue
  }
  lassign $found slack arc
  set gap [expr {$slack - $signoff($key)}]
  if {abs($gap) > $tolerance} {
    lappend apart [format "%s %s %+.1f ps (view %+.1f, sign-off %+.1f)" $port $side $gap $slack $signoff($key)]
  }
  incr compared

  # Figures by port group: worst slack of each, largest gap, widest arc
  set name [regsub {\[\d+\]$} $port {}]
  set figure [list $slack $signoff($key) $gap $arc $arc]
  if {[info exists group($name,$side)]} {
    lassign $group($name,$side) low_slack low_signoff wide_gap low_arc high_arc
    set figure [list [expr {min($slack, $low_slack)}] [expr {min($signoff($key), $low_signoff)}] \
      [expr {abs($gap) > abs($wide_gap) ? $gap : $wide_gap}] [expr {min($arc, $low_arc)}] [expr {max($arc, $high_arc)}]]
  }
  set group($name,$side) $figure
}

if {!$compared} {
  fault "no port slack in $timing"
}
if {[llength $apart]} {
  fault "[llength $apart] port checks more than $tolerance ps from sign-off, such as [lindex $apart 0]"
} elseif {$compared} {
  pass "$compared port checks within $tolerance ps of sign-off"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

puts [format "  %-16s %-5s %9s %9s %6s   %s" port check view sign-off gap "setup, hold or clock-to-output (ps)"]
foreach key [lsort -dictionary [array names group]] {
  lassign [split $key ,] name side
  lassign $group($key) slack reference gap low high
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set arc [expr {abs($high - $low) < 0.05 ? [format %.1f $high] : [format "%.1f to %.1f" $low $high]}]
  puts [format "  %-16s %-5s %+9.1f %+9.1f %+6.1f   %s" $name $kind $slack $reference $gap $arc]
}

# scan_en is held in both of sign-off's modes, so it has no sign-off figure.
# Its arcs are given at the shift clocks, with its case analysis released.
if {$mode eq "shift" && [dict exists $held scan_en]} {
  unset_case_analysis [get_ports scan_en]
  foreach side {max min} {
    set found [port_timing scan_en $side]
    if {![llength $found]} {
      fault "scan_en has no $side arc in the view"
      continue
    }
    lassign $found slack arc
    puts [format "  %-16s %-5s %+9.1f %9s %6s   %.1f" scan_en [expr {$side eq "max" ? "setup" : "hold"}] $slack - - $arc]
  }
}

exit [expr {$faults > 0}]
