# ============================================================================
# power_drop.tcl    Power at TT and static drop on a stated activity
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

# ----------------------------------------------------------------------------
# Views and database
# ----------------------------------------------------------------------------

source scripts/tt_views.tcl

read_db $::env(GRADE_DB)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# One activity for every data net and input, in transitions per clk cycle,
# so that two databases compare at their own periods. Clocks toggle by their
# definitions.
set activity $::env(GRADE_ACTIVITY)
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity

with_output_to_variable text {report_power -corner tt -digits 5}
puts $text
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    flow_fail "no $group line in the power report"
  }
  set power($group) [expr {$total * 1e3}]
}

# ----------------------------------------------------------------------------
# Macro power of the limits
# ----------------------------------------------------------------------------

# Each SRAM carries the limits' power on top of what its Liberty gives, as
# sign-off adds it.
set block [ord::get_db_block]
set added 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $macros} {
    continue
  }
  set extra [expr {$master eq "fakeram_256x64" ? $::env(GRADE_RANGE_MW) : $::env(GRADE_SRAM_MW)}]
  set name [string map {\\ {}} [$inst getName]]
  with_output_to_variable line {report_power -corner tt -instances [get_cells [$inst getName]] -digits 6}
  if {![regexp {(\S+)\s+\S+\s*$} [string trim $line] -> watts] || ![string is double $watts]} {
    flow_fail "no power line for $name"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts + $extra * 1e-3}] -corner tt
  set added [expr {$added + $extra}]
}

puts [format "power: activity %s, sequential %.2f, combinational %.2f, clock %.2f, macros %.2f + %.2f added, total %.2f mW" \
  $activity $power(Sequential) $power(Combinational) $power(Clock) $power(Macro) $added \
  [expr {$power(Total) + $added}]]

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -corner tt -source_type STRAPS \
    -voltage_file $::env(FLOW_REPORTS)/power_${net}_voltage.csv
  set text [utl::teeStringEnd]
  if {![regexp -line {Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> drop] &&
      ![regexp -line {[Ww]orst.*drop\D*([\d.eE+-]+)\s*V} $text -> drop]} {
    flow_fail "no worst drop in the report of $net"
  }
  puts [format "drop: %s %.2f mV, %.3f%%" $net [expr {$drop * 1e3}] [expr {100 * $drop / 0.7}]]
}
