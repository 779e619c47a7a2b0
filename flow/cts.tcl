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
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Unit clock gates
# ----------------------------------------------------------------------------

# Each unit gate drives its unit's whole subtree. The RTL's x1 gate slows that
# first net and varies with its load, so every gate is sized up to the tree's
# threshold flavour before the tree is built.
set db [ord::get_db]
set gate_master [$db findMaster $::env(CTS_UNIT_GATE)]
set unit_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr unit_gates
  }
}
puts "cts: $unit_gates clock gates sized to $::env(CTS_UNIT_GATE)"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# Each SRAM is clocked by a strong gate beside it, clocked some levels higher
# in the main tree than its unit's gate. The SRAM's clock so leads its unit's
# flops by those levels and the depth of the unit's own tree. A gate that
# drives only the SRAM is moved and resized; where the SRAM shares its unit's
# gate, that gate is copied, with the same enable and scan enable. The gate
# must be strong, as the two clock pins of an SRAM load it with 50 fF.
#
# The gate is reached through a buffer of its own placed at the tree buffer
# that it taps. Hung on the tree net directly, the wire to the SRAM loaded
# balanced nets, which raised the mean register arrival at SS by 29 ps and
# the skew from 16 to 37 ps.
set sram_index 0
foreach inst [lsort -unique [lmap {iterm net} $sram_clocks {$iterm getInst}]] {
  set pins {}
  foreach {iterm net} $sram_clocks {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
      set gate_net $net
    }
  }
  set gate ""
  set loads 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  # The copy taps the tree some levels above the unit's gate, or higher up
  # where a net nearer the root has its driver within reach of the SRAM. A
  # unit gate that hangs deep in the tree so still gets an early tap, and
  # none takes a long wire. The range-sum SRAM stands farthest from the root
  # and led by only 38.5 ps at FF when tapped two levels up, so it taps the
  # root net. Its tap's long wire costs less than the two levels skipped.
  set pin_box [[lindex $pins 0] getBBox]
  set reach   [expr {$::env(CTS_SRAM_REACH) * [$block getDbUnitsPerMicron]}]
  set to_root 0
  foreach pattern $::env(CTS_SRAM_ROOT_TAPS) {
    set to_root [expr {$to_root || [string match $pattern [$inst getName]]}]
  }
  set source_net [[$gate findITerm CLK] getNet]
  set net $source_net
  set level 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr level
    if {$level <= $::env(CTS_SRAM_LEVELS)} {
      set source_net $net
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
      }
    }
  }

  if {$loads == 0} {
    set sram_gate $gate
    $sram_gate swapMaster [$db findMaster $::env(CTS_SRAM_GATE)]
    [$sram_gate findITerm CLK] disconnect
    set sram_net $gate_net
  } else {
    set sram_gate [odb::dbInst_create $block [$db findMaster $::env(CTS_SRAM_GATE)] \
      sram_clock_gate_$sram_index]
    [$sram_gate findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$sram_gate findITerm SE] connect [[$gate findITerm SE] getNet]
    set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
    [$sram_gate findITerm GCLK] connect $sram_net
  }
  # The tap's net is named apart from the tap itself, because a netlist
  # reader refuses a cell that has the name of a net.
  set tap [odb::dbInst_create $block [$db findMaster $::env(CTS_SRAM_TAP)] sram_clock_tap_$sram_index]
  set tap_net [odb::dbNet_create $block sram_clock_in_$sram_index]
  [$tap findITerm A] connect $source_net
  [$tap findITerm Y] connect $tap_net
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $tap setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $tap setPlacementStatus PLACED
  [$sram_gate findITerm CLK] connect $tap_net
  foreach iterm $pins {
    $iterm connect $sram_net
  }
  $sram_gate setPlacementStatus PLACED
  $sram_gate setLocation [$pin_box xMin] [$pin_box yMin]

  incr sram_index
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

# The SRAM branch's lead on the mean of the flops, at each corner
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set reports $::env(FLOW_REPORTS)
set lead_file [open $reports/4_cts_sram_lead.txt w]
foreach scene {ss ff} {
  set mean [mean_clock_arrival clk $scene]
  foreach {iterm net} $sram_clocks {
    set pin [get_pins [$iterm getName /]]
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      puts $lead_file [format "%s %-45s %8.1f ps ahead" $scene [$iterm getName /] [expr {$mean - $arrival}]]
    }
  }
}
close $lead_file

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
report_checks -path_delay min -scenes ff -sort_by_slack -group_path_count 100000 -format end \
  -slack_max 0 > $reports/4_cts_hold_before.txt
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
detailed_placement

source $::env(FLOW_DIR)/ref_port.tcl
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
