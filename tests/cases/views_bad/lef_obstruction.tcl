# ============================================================================
# lef_obstruction.tcl    No M3 obstruction over the die
# ============================================================================

set target check-views-lef
set view   otdr.lef

proc damage {text} {
  set lines [split $text \n]
  set obstruction [lsearch -exact $lines "  OBS"]
  set at [lsearch -exact -start $obstruction $lines "    LAYER M3 ;"]
  join [lreplace $lines $at [expr {$at + 1}]] \n
}
