# ============================================================================
# layout_image.tcl    Picture of a placed or routed block
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Supply straps hide the cells, so the picture shows them only when asked.
set supply $::env(IMAGE_SUPPLY)

# The congestion map is the placement's wire-density estimate, with the
# wires themselves hidden.
set congestion [expr {[info exists ::env(IMAGE_CONGESTION)] && $::env(IMAGE_CONGESTION)}]
set wires [expr {!$congestion}]
save_image -width 800 \
  -display_option [list "Nets/Power" $supply] \
  -display_option [list "Nets/Ground" $supply] \
  -display_option [list "Shape Types/Routing/*" $wires] \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" $congestion] \
  $::env(IMAGE_FILE)
