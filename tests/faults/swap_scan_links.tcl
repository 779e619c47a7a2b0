# ============================================================================
# swap_scan_links.tcl    Deliberate test bug: two scan links swapped
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# One line an element: chain, position from scan_in, instance
set chain_file [open $::env(FAULT_CHAINS)]
while {[gets $chain_file line] >= 0} {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line chain position name
  lappend elements($chain) $name
  if {![string match scan_lockup_* $name]} {
    incr flops($chain)
  }
}
close $chain_file

# Two chains of equal length, so that the swap keeps both lengths and only
# the chains' own patterns tell them apart.
set pair {}
foreach first [lsort -integer [array names flops]] {
  foreach second [lsort -integer [array names flops]] {
    if {$second > $first && $flops($first) == $flops($second) && ![llength $pair]} {
      set pair [list $first $second]
    }
  }
}
if {![llength $pair]} {
  error "no two scan chains of equal length"
}
lassign $pair first second

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Midway along both chains, at a position that holds a scan flop in each
set position [expr {$flops($first) / 2}]
while {[string match scan_lockup_* [lindex $elements($first) $position]] ||
       [string match scan_lockup_* [lindex $elements($second) $position]]} {
  incr position
}

set inputs {}
foreach chain $pair {
  set name [lindex $elements($chain) $position]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name of chain $chain"
  }
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no connected SI on $name"
  }
  lappend inputs $iterm [$iterm getNet]
}
lassign $inputs first_input first_net second_input second_net
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net

puts [format "swapped SI nets of chain %d and chain %d at position %d (%d flops each): %s and %s" \
  $first $second $position $flops($first) \
  [plain [[$first_input getInst] getName]] [plain [[$second_input getInst] getName]]]

write_verilog $::env(FAULT_NETLIST)
