# ============================================================================
# sdc_flop_unclocked.tcl    1.0 GHz ring_clk made virtual, its flops unclocked
# ============================================================================

set target check-views-sdc-1000-func
set view   otdr_1000_func.sdc

proc damage {text} {
  string map {"create_clock -name ring_clk -period 10000 \[get_ports ring_clk\]"
    "create_clock -name ring_clk -period 10000"} $text
}
