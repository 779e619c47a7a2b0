# ============================================================================
# sdc_reset_open.tcl    1.2 GHz shift file without the reset inputs' bound
# ============================================================================

set target check-views-sdc-1200-shift
set view   otdr_1200_shift.sdc

proc damage {text} {
  join [lsearch -all -inline -not [split $text \n] {set_max_delay * -from \[get_ports \{rst_n ring_rst_n\}\]}] \n
}
