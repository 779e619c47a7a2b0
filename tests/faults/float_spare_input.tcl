# ============================================================================
# float_spare_input.tcl    Deliberate test bug: one spare input left open
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set pin $::env(FAULT_PIN)
lassign [split $pin /] name terminal
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "no instance $name"
}
set iterm [$inst findITerm $terminal]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "$pin is not connected"
}
# The database refuses to change a dont_touch cell or net, so the marks are
# cleared and set again.
set net [$iterm getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "disconnected $pin"

write_db $::env(FAULT_DB)
