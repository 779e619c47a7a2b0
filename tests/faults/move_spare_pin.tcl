# ============================================================================
# move_spare_pin.tcl    Deliberate test bug: one used spare pin rewired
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
set old [$iterm getNet]
set new [$block findNet $::env(FAULT_NET)]
if {$new eq "NULL"} {
  error "no net $::env(FAULT_NET)"
}
if {$new eq $old} {
  error "$pin is on [$new getName] already"
}

# The database refuses to change a dont_touch cell or net, so each mark is
# cleared and set back as it was.
set marks [list $inst [$inst isDoNotTouch] $old [$old isDoNotTouch] $new [$new isDoNotTouch]]
foreach {object mark} $marks {
  $object setDoNotTouch 0
}
$iterm disconnect
$iterm connect $new
foreach {object mark} $marks {
  $object setDoNotTouch $mark
}
puts "moved $pin from [$old getName] to [$new getName]"

write_db $::env(FAULT_DB)
