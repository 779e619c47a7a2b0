# ============================================================================
# view_timing.tcl    Layout tool timer settings for the timing views
# ============================================================================

# Time the inputs of a gate one by one, as sign-off does. The default adds
# delay where inputs carry one signal, and it takes registers fed from one
# net for one signal only while scan_en is held, so the minimum period of
# clk followed the state of scan_en.
set_joint_inputs 0
