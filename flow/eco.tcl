# ============================================================================
# eco.tcl    Timing fixes on the routed database
# ============================================================================

# This stage is not written yet. The routed database of the last sign-off run
# has no timing, electrical or router violation, so no ECO round was needed,
# and the stage stops the flow if it is called.
error "eco.tcl: the ECO stage is not written yet"
