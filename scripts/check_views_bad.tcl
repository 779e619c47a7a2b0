# ============================================================================
# check_views_bad.tcl    Each damaged view must fail its check
# ============================================================================

lassign $argv cases views root

# ----------------------------------------------------------------------------
# Helpers for the cases
# ----------------------------------------------------------------------------

# Line range of a timing group of one type under one pin of a Liberty view,
# the first one or a later one.
proc liberty_group {lines pin type {skip 0}} {
  set at [lsearch -exact $lines "    pin(\"$pin\") \{"]
  for {set count 0} {$count <= $skip && $at >= 0} {incr count} {
    set at [lsearch -exact -start [expr {$at + 1}] $lines "        timing_type : $type;"]
  }
  if {$at < 0} {
    error "no $type group under pin $pin"
  }
  set first $at
  while {[lindex $lines $first] ne "      timing() \{"} {
    incr first -1
  }
  set last [lsearch -exact -start $at $lines "      \}"]
  list $first $last
}

# Adds offset to every number of the named tables between two lines.
proc shift_tables {lines first last tables offset} {
  set table ""
  for {set at $first} {$at <= $last} {incr at} {
    set line [lindex $lines $at]
    if {[regexp {^\s+(\w+)\(\w+\) \{} $line -> table]} {
      continue
    }
    if {$table ni $tables || ![regexp {^\s*(values\()?"} $line]} {
      continue
    }
    set shifted [regsub -all {(-?\d+(\.\d+)?)} $line "\[expr {\\1 + $offset}\]"]
    lset lines $at [subst -novariables -nobackslashes $shifted]
  }
  return $lines
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

set count  0
set missed 0
foreach case [lsort [glob -directory $cases *.tcl]] {
  set name [file rootname [file tail $case]]
  incr count

  set sandbox [interp create]
  foreach helper {liberty_group shift_tables} {
    $sandbox alias $helper $helper
  }
  $sandbox eval [list source $case]
  set target [$sandbox eval {set target}]
  set view   [$sandbox eval {set view}]

  # A copy of the hand-off with links to every view but the damaged one
  set copy $root/$name
  file delete -force $copy
  file mkdir $copy
  foreach file [glob -directory $views -tails *] {
    if {$file ni [list checks $view]} {
      file link -symbolic $copy/$file [file normalize $views/$file]
    }
  }
  set channel [open $views/$view]
  set text [read $channel]
  close $channel
  set damaged [$sandbox eval [list damage $text]]
  interp delete $sandbox
  if {$damaged eq $text} {
    puts "MISSED $name: the case leaves $view as it is"
    incr missed
    continue
  }
  if {$damaged ne ""} {
    set channel [open $copy/$view w]
    puts -nonewline $channel $damaged
    close $channel
  }

  set status [catch {exec make --no-print-directory $target HANDOFF_VIEWS=$copy 2>@1} output]
  set fails [regexp -all -line -inline {^FAIL .*} $output]
  if {$status && [llength $fails]} {
    puts "caught $name: [lindex $fails 0]"
  } else {
    puts "MISSED $name: $target [expr {$status ? "stopped without a FAIL line" : "passed"}]"
    incr missed
  }
}

puts "[expr {$count - $missed}] of $count bad views caught"
exit [expr {$missed > 0 || $count == 0}]
