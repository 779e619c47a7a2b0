# ============================================================================
# eco.tcl    Timing fixes on the routed database
# ============================================================================

# This stage is not written yet: it will take the routed database, the
# sign-off parasitics and the remaining violations as its input, once routing
# exists. The flow stops at the clock tree until then.
error "eco.tcl: the ECO stage is not written yet"
