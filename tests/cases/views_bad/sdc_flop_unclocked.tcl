# ============================================================================
# sdc_flop_unclocked.tcl    ring_clk made virtual, so its flops are unclocked
# ============================================================================

set target check-views-sdc-func
set view   otdr_func.sdc

proc damage {text} {
  string map {"create_clock -name ring_clk -period 10000 \[get_ports ring_clk\]"
    "create_clock -name ring_clk -period 10000"} $text
}
