# ============================================================================
# sdc_port_open.tcl    res_ready without an input delay
# ============================================================================

set target check-views-sdc-func
set view   otdr_func.sdc

proc damage {text} {
  join [lsearch -all -inline -not [split $text \n] {*\[get_ports res_ready\]*}] \n
}
