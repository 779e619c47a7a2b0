# ============================================================================
# lef_footprint_pin.tcl    res_last one M4 track off its released place
# ============================================================================

set target check-views-footprint
set view   otdr.lef

proc damage {text} {
  set lines [split $text \n]
  set pin [lsearch -exact $lines "  PIN res_last"]
  set at [lsearch -regexp -start $pin $lines {^\s+RECT }]
  lassign [regexp -inline -all {\S+} [lindex $lines $at]] rect x0 y0 x1 y1
  lset lines $at [format "        RECT  %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.048}] $x1 [expr {$y1 + 0.048}]]
  join $lines \n
}
