# ============================================================================
# sdc_budget.tcl    1.2 GHz reference input budget 50 ps short
# ============================================================================

set target check-views-sdc-1200-func
set view   otdr_1200_func.sdc

proc damage {text} {
  set lines [split $text \n]
  set at [lsearch -glob $lines {set_input_delay -clock clk -max * \[get_ports \{ref_valid *}]
  set words [split [lindex $lines $at]]
  lset words 4 [expr {[lindex $words 4] - 50}]
  lset lines $at [join $words]
  join $lines \n
}
