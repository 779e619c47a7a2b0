# ============================================================================
# cts.tcl    Clock trees, early SRAM branch and timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(FLOW_BUILD)/3_place.odb
flow_dont_use
flow_wire_models
flow_read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the SRAMs against the flops. They are taken
# off instead and clocked early once the tree stands: the read paths gain that
# time, and most of the SRAMs' 50 ps hold on their inputs is met by the clock.
# Every SRAM port has a clock gate of its own, so the pins are kept by net,
# each net with the gate that drives it.
set db [ord::get_db]
set sram_pins {}
set sram_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      flow_fail "SRAM clock pin [$iterm getName /] is not connected"
    }
    lappend sram_pins $iterm
    dict lappend sram_nets [$net getName] $iterm
    $iterm disconnect
  }
}

# A port gate must drive its SRAM pins alone, so that it can be moved to
# them. A gate with other loads stops the flow, as it would have to be
# copied, and a copy that is not the RTL's gate fails equivalence.
set sram_gates [dict create]
dict for {name pins} $sram_nets {
  set net [$block findNet $name]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      flow_fail "SRAM clock net $name also drives [$iterm getName /]"
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    flow_fail "SRAM clock net $name is not driven by a clock gate"
  }
  dict set sram_gates $name $gate
}
puts "cts: [llength $sram_pins] SRAM clock pins on [dict size $sram_nets] gated nets"

# The port gates leave the tree as well. Left on it without their loads,
# each became a sink on a leaf of its own, deep in the tree and up to 85 um
# from its SRAM.
foreach gate [dict values $sram_gates] {
  [$gate findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# Each unit gate drives its unit's whole subtree. The RTL's x1 gate slows that
# first net and varies with its load, so every gate is sized up to the tree's
# threshold flavour before the tree is built. A bank gate drives one register
# bank of at most CTS_BANK_SINKS flops, for which a smaller gate is enough.
# It keeps the tree's flavour, so that its flops are clocked with the rest.
# The 182 bank gates are ICGx3: as ICGx2 they set the mean clk arrival at SS
# 4.3 ps over release 2.0's (run signoff-13), and as ICGx3 9.5 ps under it,
# for 0.8 mW more in the tree (run recover-02, trial ck5).
# The SRAM port gates are sized once they are moved.
set unit_master [$db findMaster $::env(CTS_UNIT_GATE)]
set bank_master [$db findMaster $::env(CTS_BANK_GATE)]
set sized_units 0
set sized_banks 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $sram_gates]} {
    continue
  }
  set gate_sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr gate_sinks
    }
  }
  if {$gate_sinks <= $::env(CTS_BANK_SINKS)} {
    $inst swapMaster $bank_master
    incr sized_banks
  } else {
    $inst swapMaster $unit_master
    incr sized_units
  }
}
puts "cts: $sized_units unit gates sized to $::env(CTS_UNIT_GATE), $sized_banks bank gates to $::env(CTS_BANK_GATE)"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# Each SRAM port is clocked by its own gate, moved beside its pin, sized up
# and clocked some levels higher in the main tree than its unit's gate. The
# SRAM's clock so leads its unit's flops by those levels and the depth of the
# unit's own tree. The gate drives one SRAM clock pin of 25 fF.
#
# The gate is reached through a buffer of its own placed at the tree buffer
# that it taps. Hung on the tree net directly, the wire to the SRAM loaded
# balanced nets, which raised the mean register arrival at SS by 29 ps and
# the skew from 16 to 37 ps. The lane and received-bin taps all land on one
# trunk net, so they are small: eighteen BUFx16f taps there raised the mean
# at SS by 18 ps over BUFx8 taps. Only a root tap, which drives a wire across
# the die, is a BUFx16f.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_depth {net} {
  set depth 0
  while {[set driver [tree_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  return $depth
}

set unit_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni [dict values $sram_gates]} {
    lappend unit_gates $inst
  }
}

set reach [expr {$::env(CTS_SRAM_REACH) * [$block getDbUnitsPerMicron]}]
set sram_index 0
set tapped_nets {}
dict for {name pins} $sram_nets {
  set gate_net [$block findNet $name]
  set gate     [dict get $sram_gates $name]
  set inst     [[lindex $pins 0] getInst]
  set pin_box  [[lindex $pins 0] getBBox]

  # The unit is the wrapper's parent. Where it has several gates, the one
  # nearest the root of the tree is taken.
  set unit [join [lrange [split [$inst getName] .] 0 end-2] .]
  set unit_gate ""
  foreach candidate $unit_gates {
    if {[string first "$unit." [$candidate getName]] != 0} {
      continue
    }
    set clock_net [[$candidate findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      continue
    }
    set depth [tree_depth $clock_net]
    if {$unit_gate eq "" || $depth < $unit_depth} {
      set unit_gate  $candidate
      set unit_depth $depth
    }
  }
  if {$unit_gate eq ""} {
    flow_fail "no clock gate of unit $unit on the tree for SRAM clock net $name"
  }

  # The tap lies some levels above the unit gate's leaf, or higher up where
  # a net nearer the root has its driver within reach of the SRAM. A unit
  # gate that hangs deep in the tree so still gives an early tap, and none
  # takes a long wire. The range-sum SRAM stands farthest from the root and
  # led by only 38.5 ps at FF when tapped two levels up, so it taps the root
  # net. Its tap's long wire costs less than the two levels skipped.
  set to_root 0
  foreach pattern $::env(CTS_SRAM_ROOT_TAPS) {
    set to_root [expr {$to_root || [string match $pattern [$inst getName]]}]
  }
  set source_net [[$unit_gate findITerm CLK] getNet]
  set net $source_net
  set level 0
  set tap_level 0
  while {[set driver [tree_driver $net]] ne ""} {
    set net [[$driver findITerm A] getNet]
    incr level
    if {$level <= $::env(CTS_SRAM_LEVELS)} {
      set source_net $net
      set tap_level $level
      continue
    }
    set tap_driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_driver [$iterm getInst]
      }
    }
    if {$tap_driver ne ""} {
      lassign [$tap_driver getLocation] x y
      if {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) <= $reach || $to_root} {
        set source_net $net
        set tap_level $level
      }
    }
  }

  # Gate beside its pin
  $gate swapMaster [$db findMaster $::env(CTS_SRAM_GATE)]
  $gate setPlacementStatus PLACED
  $gate setLocation [$pin_box xMin] [$pin_box yMin]

  # The tap's net is named apart from the tap itself, because a netlist
  # reader refuses a cell that has the name of a net.
  set tap_master $::env(CTS_SRAM_TAP)
  if {$to_root} {
    set tap_master $::env(CTS_SRAM_ROOT_TAP)
  }
  set tap [odb::dbInst_create $block [$db findMaster $tap_master] sram_clock_tap_$sram_index]
  set tap_net [odb::dbNet_create $block sram_clock_in_$sram_index]
  [$tap findITerm A] connect $source_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $tap setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $tap setPlacementStatus PLACED
  [$gate findITerm CLK] connect $tap_net
  foreach iterm $pins {
    $iterm connect $gate_net
  }
  puts [format "cts: %-42s tapped %d levels above %s" [string map {\\ {}} [$gate getName]] \
    $tap_level [string map {\\ {}} [$unit_gate getName]]]
  lappend tapped_nets $source_net

  incr sram_index
}

# Every lane and received-bin tap lands on the trunk net below the root,
# whose BUFx8 driver then slowed the whole tree: the mean register arrival
# at SS rose by 16 ps. Each tree buffer that feeds taps is sized to the
# root buffer.
foreach net [lsort -unique $tapped_nets] {
  set driver [tree_driver $net]
  if {$driver ne "" && [[$driver getMaster] getName] ne $::env(CTS_ROOT_BUFFER)} {
    $driver swapMaster [$db findMaster $::env(CTS_ROOT_BUFFER)]
    puts "cts: tree buffer [$driver getName] sized to $::env(CTS_ROOT_BUFFER) for its taps"
  }
}

# The M1 and M2 rails are fed by the M9 straps' via stacks, from both sides
# except at the core's edges, where a rail ends beyond the last strap of a
# net. The root buffer of clk draws the most current of any cell, and placed
# by the clock pin against the west edge (x = 2.8 um) it read 14.0 mV, 2.0%,
# on VSS in the own drop check at the specified SRAM power (run signoff-12),
# and 1.74% in sign-off's. Each root buffer that a clock port drives is
# kept CTS_ROOT_INSET um inside the core, so that straps of both nets lie on
# both sides of it.
proc port_driven {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set inset  [expr {round($::env(CTS_ROOT_INSET) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_ROOT_BUFFER) || ![port_driven $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set new_y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - $height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    puts [format "cts: %s moved %.2f um inside the core's edge" [$inst getName] $::env(CTS_ROOT_INSET)]
  }
}
global_connect

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which is
# known only now.
set ::clock_tree_built 1
flow_read_constraints
estimate_parasitics -placement

# The SRAM branch's lead on the mean of the flops, at each corner. Every
# SRAM clock pin is judged at FF. A short lead only marks the report here,
# since the routed database is what the SRAM clock check judges.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set reports $::env(FLOW_REPORTS)
set lead_file [open $reports/4_cts_sram_lead.txt w]
set least ""
set short 0
foreach scene {ss ff} {
  set mean [mean_clock_arrival clk $scene]
  foreach iterm $sram_pins {
    set name [string map {\\ {}} [$iterm getName /]]
    set arrival [clock_arrival [get_pins [$iterm getName /]] $scene]
    if {$arrival eq ""} {
      flow_fail "no clk arrival at SRAM clock pin $name"
    }
    set lead [expr {$mean - $arrival}]
    set verdict ""
    if {$scene eq "ff"} {
      if {$lead < $::env(CTS_SRAM_LEAD)} {
        set verdict short
        incr short
      }
      if {$least eq "" || $lead < [lindex $least 0]} {
        set least [list $lead $name]
      }
    }
    puts $lead_file [format "%s %-45s %8.1f ps ahead %s" $scene $name $lead $verdict]
  }
}
set summary [format "SRAM clock lead at FF: %d of %d pins short of %s ps, least %.1f ps at %s" \
  $short [llength $sram_pins] $::env(CTS_SRAM_LEAD) {*}$least]
puts $lead_file $summary
close $lead_file
puts "cts: $summary"

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 100000 -format end \
  -slack_max 0 > $reports/4_cts_hold_before.txt
source $::env(FLOW_DIR)/ref_port.tcl
ref_port_keep 1
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
ref_port_keep 0
detailed_placement

ref_port_window 1
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares go in once the trees stand and timing is repaired, so that the
# trees are built on the placement without them. Legalization then moves
# only the cells that a cluster covers.
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 20 \
  -fields {slew capacitance fanout} > $reports/4_cts_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/4_cts_hold_ff.txt
report_checks -path_delay max -scenes ss -sort_by_slack -group_path_count 1000 -format end \
  > $reports/4_cts_ends_ss.txt
report_wns > $reports/4_cts_summary.txt
report_tns >> $reports/4_cts_summary.txt
report_worst_slack -min >> $reports/4_cts_summary.txt
report_design_area >> $reports/4_cts_summary.txt
flow_slack_summary $reports/4_cts_slack.txt

set clock_stage 4_cts
source scripts/clock_report.tcl
report_clock_skew > $reports/4_cts_skew.txt

flow_check_endpoints
flow_check_macros
flow_check_supplies

flow_save 4_cts
write_verilog $::env(FLOW_BUILD)/4_cts.v
