# ============================================================================
# lef_pin_edge.tcl    ref_valid moved to the south edge
# ============================================================================

set target check-views-lef
set view   otdr.lef

# The pin keeps its size and x position and drops to y = 0.
proc damage {text} {
  set lines [split $text \n]
  set pin [lsearch -exact $lines "  PIN ref_valid"]
  set at [lsearch -regexp -start $pin $lines {^\s+RECT }]
  lassign [lrange [lindex $lines $at] 1 4] left bottom right top
  lset lines $at "        RECT  $left 0 $right [expr {$top - $bottom}] ;"
  join $lines \n
}
