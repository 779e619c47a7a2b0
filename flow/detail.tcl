# ============================================================================
# detail.tcl    Detailed routing, fill and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(FLOW_BUILD)/5_grt.odb
flow_dont_use
flow_wire_models
set ::clock_tree_built 1
flow_read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set reports $::env(FLOW_REPORTS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -output_drc $reports/6_route_drc.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

flow_check_macros
flow_check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches.
flow_save 6_final
write_verilog $::env(FLOW_BUILD)/6_final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 20 \
  -fields {slew capacitance fanout} > $reports/6_route_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/6_route_hold_ff.txt
report_wns > $reports/6_route_summary.txt
report_tns >> $reports/6_route_summary.txt
report_worst_slack -min >> $reports/6_route_summary.txt
report_design_area >> $reports/6_route_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.txt
