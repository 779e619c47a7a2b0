# ============================================================================
# lef_pin_layer.tcl    bs_valid on M3 instead of M4
# ============================================================================

set target check-views-lef
set view   otdr.lef

proc damage {text} {
  set lines [split $text \n]
  set pin [lsearch -exact $lines "  PIN bs_valid"]
  set at [lsearch -regexp -start $pin $lines {^\s+LAYER }]
  lset lines $at "      LAYER M3 ;"
  join $lines \n
}
