# ============================================================================
# base_pins.tcl    Signal pins put back where 1.0 GHz has them
# ============================================================================

# The pin placer orders the pins of each edge region by the netlist, so the
# trial netlist gets the same regions but another order. The DSP top wires
# the 1.0 GHz pins, so each signal pin is moved to its place in that DEF.
read_db $::env(FLOW_BUILD)/2_floorplan.odb
set block [ord::get_db_block]

set def [open $::env(GRADE_BASE_DEF)]
set text [read $def]
close $def
regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
  error "base_pins: no PINS section in $::env(GRADE_BASE_DEF)"
}

set moved 0
foreach entry [lrange [split [regsub -all {\n\s*- } $pins "\x01"] "\x01"] 1 end] {
  set name [lindex $entry 0]
  if {[regexp {USE (POWER|GROUND)} $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
      ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
    error "base_pins: pin $name has no placed shape with orientation N"
  }
  set name [string map {\\ {}} $name]
  if {[$block findBTerm $name] eq "NULL"} {
    error "base_pins: the trial has no port $name"
  }
  set centre [list [expr {double($x + ($x0 + $x1) / 2.0) / $def_dbu}] [expr {double($y + ($y0 + $y1) / 2.0) / $def_dbu}]]
  set size [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
  place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -placed_status
  incr moved
}
puts "base pins: $moved signal pins placed as in the base"

write_db  $::env(FLOW_BUILD)/2_floorplan.odb
write_def $::env(FLOW_BUILD)/2_floorplan.def
