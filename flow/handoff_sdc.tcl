# ============================================================================
# handoff_sdc.tcl    Standalone constraints of one grade and mode
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set views    $::env(HANDOFF_DIR)
set grade    $::env(HANDOFF_GRADE)
set period   $::env(OTDR_CLK_PERIOD)
set mode     $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set helper   /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock arrival at SS
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# from its late arrival for a -max delay and its early arrival for a -min
# delay. The mode's constraints are read as sign-off reads them, drivers
# included, and these arrivals at SS become numbers in the port delays.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(HANDOFF_DB)
read_spef $views/otdr_ss.spef

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $mode_sdc
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
  flow_fail "$mode_sdc reads with warnings"
}
read_spef $views/otdr_ss.spef

# Many registers lie within a fraction of a ps of the mean, and their early
# arrivals differ by more: on release 2.1's recovered macro this tool session
# and sign-off picked two registers whose early arrivals at SS differ by
# 1.2 ps, which moved every hold budget by that much (run signoff-13). So
# the register is the one that the grade's sign-off run of the mode picked
# at SS, read from its record of the constraints (HANDOFF_SIGNOFF_TIMING).
proc signoff_reference {clock} {
  set table $::env(HANDOFF_SIGNOFF_TIMING)/$::mode/SS/sta.tsv
  if {[catch {open $table} file]} {
    flow_fail "no sign-off timing record $table: the views need make signoff first"
  }
  set pins {}
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "sdc" || [lindex $fields 1] ni {set_input_delay set_output_delay}} {
      continue
    }
    set at [lsearch -exact $fields -reference_pin]
    if {$at >= 0 && "clocks:$clock" in $fields} {
      set name [string range [lindex $fields [expr {$at + 1}]] 5 end]
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  close $file
  if {[llength $pins] != 1} {
    flow_fail "$table gives [llength $pins] reference pins for $clock"
  }
  return [get_pins [lindex $pins 0]]
}

foreach clock {clk ring_clk} {
  if {[lindex [at_mean_arrival $clock] 3] eq ""} {
    flow_fail "no clock tree behind $clock"
  }
  set pin [signoff_reference $clock]
  set arrival($clock,mean) [format %.1f [mean_clock_arrival $clock]]
  set arrival($clock,-min) [format %.1f [get_property $pin arrival_min_rise]]
  set arrival($clock,-max) [format %.1f [get_property $pin arrival_max_rise]]
  set reference($clock) [get_full_name $pin]
}

# ----------------------------------------------------------------------------
# Transcription
# ----------------------------------------------------------------------------

# The mode's files run again in an interpreter of their own, in which every
# SDC command is written out with its objects as text. The helper is not
# sourced, and at_mean_arrival marks the delays that take the arrival.
set recorder [interp create]
set written  {}
set last     [dict create]

# Options and nested queries stay bare, and any other word with a space or a
# bracket is braced.
proc object_text {name args} {
  set words [list $name]
  foreach word $args {
    set names [string trim [regsub -all {\s+} $word " "]]
    set bare [regexp {^-?[\w.*/]+$|^\[(get|all)_\w+.*\]$} $names]
    lappend words [expr {$bare ? $names : "{$names}"}]
  }
  return "\[[join $words]\]"
}

# The comments and blank lines of the source between the last command written
# and this one, so that the sections and written reasons come along.
proc source_comments {file line} {
  global last written
  set from [expr {[dict exists $last $file] ? [dict get $last $file] + 1 : 4}]
  set lines [split [read [set channel [open $file]]] \n]
  close $channel
  set blank 0
  for {set index [expr {$from - 1}]} {$index < $line - 1} {incr index} {
    set text [lindex $lines $index]
    if {[regexp {^\s*#} $text]} {
      lappend written [string trimleft $text]
      set blank 0
    } elseif {[string trim $text] eq "" && !$blank && [lindex $written end] ne ""} {
      lappend written ""
      set blank 1
    }
  }
  dict set last $file $line
}

# Objects stay as their text, any other word with spaces is braced.
proc command_text {words} {
  join [lmap word $words {
    expr {[regexp {^\[.*\]$|^\S+$} $word] ? $word : "{$word}"}
  }]
}

proc port_delay {command words} {
  global arrival
  set kept {}
  set values {}
  set clock ""
  set mean ""
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock         { set clock [lindex $words [incr index]]; lappend kept -clock $clock }
      -mean_arrival  { set mean [lindex $words [incr index]] }
      -reference_pin { flow_fail "$command with a reference pin of its own" }
      default {
        if {[string match -* $word]} {
          lappend kept $word
        } else {
          lappend values $word
        }
      }
    }
  }
  lassign $values delay objects
  if {$mean ne ""} {
    set side [lsearch -inline -regexp $kept {^-(max|min)$}]
    if {$side eq ""} {
      flow_fail "$command $words names neither -max nor -min"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay [format %.1f [expr {$delay + $sign * $arrival($mean,$side)}]]
  }
  command_text [list $command {*}$kept $delay $objects]
}

proc record {file line name args} {
  global written
  if {[regexp {^(get|all)_} $name]} {
    return [object_text $name {*}$args]
  }
  source_comments $file $line
  if {$name in {set_input_delay set_output_delay}} {
    lappend written [port_delay $name $args]
  } else {
    lappend written [command_text [list $name {*}$args]]
  }
  return ""
}

proc nested_source {file caller} {
  global recorder helper
  if {[file normalize $file] eq $helper} {
    return
  }
  source_comments [dict get $caller file] [dict get $caller line]

  # A nested file runs at global level, as read_sdc runs it, so that it
  # sees the variables of the file that sources it (clk_period).
  $recorder eval [list uplevel #0 [list real_source [file normalize $file]]]
}

# A file that counts the objects of a query (the scan inputs of each clock)
# gets the count from this session's database, so that it takes the branch
# that sign-off takes. The query's text is what the file writes out.
proc object_count {text} {
  llength [uplevel #0 [string range $text 1 end-1]]
}

$recorder alias record record
$recorder alias nested_source nested_source
$recorder alias object_count object_count
$recorder alias at_mean_arrival apply {{clock} { list -clock $clock -mean_arrival $clock }}
$recorder eval {
  rename source real_source
  proc source {file} { nested_source $file [info frame -1] }
  rename llength real_llength
  proc llength {value} {
    if {[regexp {^\[(get|all)_\w+.*\]$} $value]} {
      return [object_count $value]
    }
    real_llength $value
  }
  proc unknown {name args} {
    set frame [info frame -1]
    if {[dict get $frame type] ne "source"} {
      error "$name called outside a constraint file"
    }
    record [dict get $frame file] [dict get $frame line] $name {*}$args
  }
}
$recorder eval [list real_source [file normalize $mode_sdc]]

# ----------------------------------------------------------------------------
# Standalone file
# ----------------------------------------------------------------------------

set name otdr_${grade}_$mode.sdc
set rule "# [string repeat = 76]"
set out [open $views/$name w]
puts $out $rule
puts $out "# $name    Standalone $mode mode constraints at $period ps (ps, fF)"
puts $out $rule
puts $out ""
puts $out "# Written by flow/handoff_sdc.tcl on the database $::env(HANDOFF_DB), with"
puts $out "# OTDR_CLK_PERIOD at $period, from"
foreach file [dict keys $last] {
  puts $out "#   [file join [file dirname $mode_sdc] [file tail $file]]"
}
puts $out "#"
puts $out "# Each port delay counts from its clock port. The budgets count from the"
puts $out "# register nearest the mean clock arrival at SS, as sign-off times them: a"
puts $out "# -max delay from its late arrival, a -min delay from its early arrival."
puts $out "# An input delay is the budget plus that arrival, an output delay the"
puts $out "# budget less it. With the drivers below on the clock ports, the arrivals"
puts $out "# at SS are (ps):"
puts $out "#"
puts $out "#   Clock      Mean    Early   Late    Register"
foreach clock {clk ring_clk} {
  puts $out [format "#   %-9s  %-6s  %-6s  %-6s  %s" $clock $arrival($clock,mean) \
    $arrival($clock,-min) $arrival($clock,-max) $reference($clock)]
}
puts $out "#"
puts $out "# The clocks arrive earlier at TT and FF, so these delays hold at SS only."
puts $out "# The timing views give the ports at each corner."
puts $out ""
foreach line $written {
  puts $out $line
}
puts $out ""
puts $out "# The port delays count the clock trees' insertion delay."
puts $out "set_propagated_clock \[all_clocks\]"
close $out
puts "wrote $views/$name: clk $arrival(clk,-min) to $arrival(clk,-max) ps, ring_clk $arrival(ring_clk,-min) to $arrival(ring_clk,-max) ps at SS"
