# ============================================================================
# eco.tcl    Timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/ref_port.tcl

flow_open 6_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)

set reports $::env(FLOW_REPORTS)
set block   [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance. They take the
# platform's via values, which the wire models read from the same file.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1e3}]
  }
}
close $rc_file

# One rules model serves both corners. The SPEF is written and read back, so
# that couplings are timed as the sign-off extraction times them.
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(FLOW_BUILD)/$name.spef
  read_spef $::env(FLOW_BUILD)/$name.spef
}

eco_extract 6_route

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Worst slacks are in the constraints' unit (ps).
proc eco_figures {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

proc eco_report {label} {
  lassign [eco_figures] setup tns hold slews caps fanouts
  puts [format "eco %-8s setup %.1f ps (TNS %.1f), hold %.1f ps, misses of slew %d, capacitance %d, fanout %d" \
    $label $setup $tns $hold $slews $caps $fanouts]
}

# Hold ends under the target whose setup slack is over the floor
proc eco_hold_ends {target floor} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target] {
    if {[get_property [$path_end pin] slack_max] > $floor} {
      lappend ends [get_full_name [$path_end pin]]
    }
  }
  return $ends
}

eco_report before
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
  > $reports/6_eco_setup_before.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $reports/6_eco_hold_before.txt

# Cells by name with their masters, before a round of changes
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalizes and routes the changes of a round against the masters taken
# before it, inside global_route -start_incremental, and lists them in
# FILE. Returns the changed cells.
proc eco_apply {masters file} {
  set block [ord::get_db_block]
  # Changes against the routed database
  set changed {}
  set change_lines {}
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      lappend change_lines [format "added    %-40s %s" $name $master]
    } elseif {[dict get $masters $name] ne $master} {
      lappend changed $inst
      lappend change_lines [format "resized  %-40s %s -> %s" $name [dict get $masters $name] $master]
    }
    dict unset masters $name
  }
  foreach name [dict keys $masters] {
    lappend change_lines [format "removed  %-40s %s" $name [dict get $masters $name]]
  }

  # Only new and resized cells move. The rest is locked while they are
  # legalized, and placed again afterwards.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of the changed cells are routed again.
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -output_drc $::env(FLOW_REPORTS)/6_eco_drc.rpt

  set change_file [open $file w]
  puts $change_file [join $change_lines \n]
  close $change_file
  puts "eco: [llength $change_lines] cells changed, [dict size $nets] nets routed again"
  return $changed
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------

# Setup and hold must be met with the margins below. Beyond that, hold ends
# whose setup slack exceeds the floor are padded to the hold target, since
# they can take a delay cell at no cost. Hold inside a block reads a few ps
# worse in the top's flat timing than in the block alone, so the macro keeps
# 10 ps at sign-off. The target adds the 4 ps by which this extraction can
# read a hold end above the sign-off extraction, and so does the margin,
# which keeps every other end 5 ps clear at sign-off.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set hold_target  $::env(ECO_HOLD_TARGET)
set hold_floor   $::env(ECO_HOLD_SETUP_FLOOR)

lassign [eco_figures] setup tns hold slews caps fanouts
set padded_ends [llength [eco_hold_ends $hold_target $hold_floor]]
set needs_design [expr {$slews + $caps + $fanouts > 0}]
set needs_setup  [expr {$setup < $setup_margin}]
set needs_hold   [expr {$hold < $hold_margin}]
set needs_ref    [expr {[ref_port_unswapped] + [llength [ref_port_short]] + [ref_port_untuned]}]
puts "eco: $padded_ends hold ends under $hold_target ps have over $hold_floor ps of setup slack"

if {!$needs_design && !$needs_setup && !$needs_hold && !$padded_ends && !$needs_ref} {
  puts "eco: nothing to repair, the routed database is written through"
  set changed {}
} else {
  set masters [eco_masters]
  global_route -start_incremental
  if {$needs_design} {
    repair_design
  }
  if {$needs_setup} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$needs_hold} {
    ref_port_keep 1
    repair_timing -hold -hold_margin $hold_margin
    ref_port_keep 0
  }

  # The general hold repair pads these ends with about ten buffers each, so
  # each gets one delay cell of its own in front of the pin, for up to three
  # rounds.
  set pad_cell $::env(ECO_HOLD_CELL)
  for {set round 1} {$round <= 3} {incr round} {
    set ends [eco_hold_ends $hold_target $hold_floor]
    if {![llength $ends]} {
      break
    }
    foreach pin $ends {
      insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] \
        -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: round $round put a $pad_cell before [llength $ends] hold ends"
  }

  # The reference port's window is set last, on the repaired paths.
  ref_port_window 0

  set changed [eco_apply $masters $reports/6_eco_changes.txt]

  # The resized buffers of the reference port move when legalized and their
  # nets are routed anew, which moved a port's setup by up to 3.5 ps (trial
  # at commit 5be87c9). The window is set again on this extraction of the
  # repaired routes, where only the port's own buffers change.
  eco_extract 6_eco_repaired
  if {[ref_port_untuned]} {
    set masters [eco_masters]
    global_route -start_incremental
    ref_port_window 0
    lappend changed {*}[eco_apply $masters $reports/6_eco_ref_changes.txt]
  }
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

flow_check_macros
flow_check_supplies

flow_save 6_final
write_verilog $::env(FLOW_BUILD)/6_final.v

# ----------------------------------------------------------------------------
# Timing after the repairs
# ----------------------------------------------------------------------------

if {[llength $changed]} {
  eco_extract 6_final
}
eco_report after
report_checks -path_delay max -scenes ss -group_path_count 20 -fields {slew capacitance fanout} \
  > $reports/6_eco_setup_ss.txt
report_checks -path_delay min -scenes ff -group_path_count 20 > $reports/6_eco_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.txt
flow_slack_summary $reports/6_eco_slack.txt

set clock_stage 6_eco
source scripts/clock_report.tcl

set unit_stage 6_eco
source scripts/unit_slack.tcl

# make signoff builds a database that misses, so that sign-off can judge it,
# and fails its layout verdict step on this line instead.
lassign [eco_figures] setup tns hold slews caps fanouts
if {$setup < 0 || $hold < 0 || $slews + $caps + $fanouts > 0} {
  set verdict "the repaired database still misses timing or an electrical limit"
  if {$::env(FLOW_TIMING_STOP)} {
    flow_fail $verdict
  }
  puts "FLOW TIMING MISSED: $verdict"
}
