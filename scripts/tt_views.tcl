# ============================================================================
# tt_views.tcl    Technology, cell and SRAM views at TT
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set macros   {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

define_corners tt
foreach vt {RVT LVT SLVT} {
  read_liberty -corner tt $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  read_liberty -corner tt $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty -corner tt $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty -corner tt $lib_dir/$macro.lib
}
