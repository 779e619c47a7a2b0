# ============================================================================
# setup.tcl    Libraries, corners and wire models
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Timing views, SS and FF
# ----------------------------------------------------------------------------

define_corners ss ff

foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }

  # The macros have one typical view, read at both corners.
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

proc flow_dont_use {} {
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* ICG*_ASAP7*
  }
}

# ----------------------------------------------------------------------------
# Wire models
# ----------------------------------------------------------------------------

proc flow_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # M8 and M9 carry only supply straps, so their resistance serves the drop
  # analysis alone. The platform leaves it at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock nets run on M5 and above, not at the platform's average.
  set_wire_rc -clock -layer M5
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

set build $::env(FLOW_BUILD)

proc flow_save {stage} {
  global build
  write_db  $build/$stage.odb
  write_def $build/$stage.def
}

# Stages after the clock tree start from the last database with propagated
# clocks.
proc flow_open {stage} {
  global build
  read_db $build/$stage.odb
  flow_dont_use
  flow_wire_models
  set ::clock_tree_built 1
  flow_read_constraints
}
