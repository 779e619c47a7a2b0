# ============================================================================
# detail.tcl    Detailed routing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

flow_open 5_grt
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set reports $::env(FLOW_REPORTS)

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
  -output_drc $reports/6_route_drc.rpt

flow_check_macros
flow_check_supplies

# The ECO stage reads this database, repairs it and adds the fill.
flow_save 6_route
