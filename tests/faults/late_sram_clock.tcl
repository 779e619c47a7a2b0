# ============================================================================
# late_sram_clock.tcl    Deliberate test bug: SRAM clocked from a late leaf
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc find_one {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern, 1 expected"
  }
  return $found
}

# ----------------------------------------------------------------------------
# Late leaf
# ----------------------------------------------------------------------------

# The result stream's registers take clk last of all flops at FF (about
# 11 ps after the mean in the clock arrival report), so the leaf of its
# valid register serves as the late leaf.
set register [find_one {*u_res_stream.res_valid$_SDFF*}]
set leaf [[$register findITerm CLK] getNet]
if {$leaf eq "NULL"} {
  error "no clock net on [plain [$register getName]]"
}

# ----------------------------------------------------------------------------
# SRAM moved onto it
# ----------------------------------------------------------------------------

# Lane 0's SRAM loses its own early branch on every clock pin.
set sram [find_one {u_lane?0?.u_mac.u_ram.u_macro}]
set moved {}
foreach iterm [$sram getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {$pin ni {clk wclk rclk}} {
    continue
  }
  set branch [$iterm getNet]
  $iterm disconnect
  $iterm connect $leaf
  lappend moved "$pin from [plain [$branch getName]]"
}
if {![llength $moved]} {
  error "no clock pin on [plain [$sram getName]]"
}
puts "[plain [$sram getName]] clocked from [plain [$leaf getName]]: [join $moved {, }]"

write_db $::env(FAULT_DB)
