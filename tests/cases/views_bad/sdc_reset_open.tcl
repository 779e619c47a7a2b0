# ============================================================================
# sdc_reset_open.tcl    shift constraints leave the reset inputs unbounded
# ============================================================================

set target check-views-sdc-shift
set view   otdr_shift.sdc

proc damage {text} {
  join [lsearch -all -inline -not [split $text \n] {set_max_delay * -from \[get_ports \{rst_n ring_rst_n\}\]}] \n
}
