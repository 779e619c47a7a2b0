# ============================================================================
# pdn.tcl    Power grid, M1 rails to M9 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M9 straps run north-south over every row and reach the M1 and M2 rails
# through via stacks, one at each crossing of a rail of their net. The M9 straps are the
# block's supply pins. M8 stays out of the cell area, because a horizontal
# strap shadows the rails beneath it from every stack and leaves them unfed.
set strap_width $::env(PDN_STRAP_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}]

# The M2 rail over each M1 rail gives every V1 cut its M2 end cap. A stack
# that lands on a bare M2 pad breaks the V1 corner spacing rule of the kit's
# deck, which the router does not know.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The SRAM supply pins are M4 stripes across the macro. The core M9 straps run
# on over the macros and reach them through via stacks. Their pitch is below
# the lane SRAM's width, so both nets cross every macro, and their width sets
# the cuts of each stack: at 0.5 um the received-bin SRAM sat 2.06% below VDD.
# A stack's M5 and M7 pads are as wide as the strap. The deck allows M7 no
# wider than 640 nm across and no M5 pad at an even multiple of its 24 nm
# minimum width (0.6 um failed on that), so the straps are 0.62 um wide.
# M6 or M8 straps along the stripes were tried as well; M6 takes no width
# that stays on the stripes, and an M8 stack passes M7 as bars longer than the
# deck's 640 nm.
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114

pdngen
