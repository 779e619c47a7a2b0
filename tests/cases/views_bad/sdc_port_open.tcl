# ============================================================================
# sdc_port_open.tcl    1.0 GHz res_ready without an input delay
# ============================================================================

set target check-views-sdc-1000-func
set view   otdr_1000_func.sdc

proc damage {text} {
  join [lsearch -all -inline -not [split $text \n] {*\[get_ports res_ready\]*}] \n
}
