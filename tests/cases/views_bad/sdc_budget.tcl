# ============================================================================
# sdc_budget.tcl    Reference input budget 50 ps short
# ============================================================================

set target check-views-sdc-func
set view   otdr_func.sdc

proc damage {text} {
  set lines [split $text \n]
  set at [lsearch -glob $lines {set_input_delay -clock clk -max * \[get_ports \{ref_valid *}]
  set words [split [lindex $lines $at]]
  lset words 4 [expr {[lindex $words 4] - 50}]
  lset lines $at [join $words]
  join $lines \n
}
