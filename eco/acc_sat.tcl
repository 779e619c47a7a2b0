# ============================================================================
# acc_sat.tcl    ACC_SAT metal change on a routed base database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set base    $::env(ECO_BASE)
set plan    $::env(ECO_PLAN)
set out     $::env(ECO_BUILD)
set reports $out/reports
file mkdir $reports

read_db $base
flow_dont_use
flow_wire_models
set ::clock_tree_built 1
flow_read_constraints

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(GRT_ADJUSTMENT)

# The router's own steps for a change on a routed database
source $::env(ECO_ROUTE_TCL)

# ----------------------------------------------------------------------------
# Connections of the plan
# ----------------------------------------------------------------------------

# Every row moves one pin: a spare input off its tie onto a net of the
# design, a spare output onto a new net, a spare flop's clock onto a leaf of
# its domain's tree, or a register's D onto the changed next state.
eco_route_begin

set moved 0
set touched [dict create]
set lost    [dict create]
set plan_file [open $plan]
foreach line [split [read $plan_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] kind name pin net_name job
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_fail "the plan names $name, which the base does not hold"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_fail "$name has no pin $pin"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] $old
    dict set lost [$old getName] $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched $net_name $net
  incr moved
}
close $plan_file

# The wire of a net that lost a pin still reaches that pin, so it is taken
# out and the net is routed again. Nets that only gained pins keep their
# wires, and the router joins the new pins to them.
dict for {name net} $lost {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $moved pins moved, [dict size $touched] nets touched, [dict size $lost] of them routed anew"

read_sdc $::env(ECO_SDC)

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every touched net is held to the change's layers. The plan taps only nets
# that are wired below them already, so the upper masks keep their shapes.
set held_low [dict values $touched]
eco_route_finish $held_low $::env(ECO_LAYERS) $reports/eco_drc.rpt

# Spares stay dont_touch, used or not, so that no later repair resizes the
# change. Tie nets go back to dont_touch.
dict for {name net} $touched {
  if {[string match "$::env(SPARE_PREFIX)*" $name]} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_PREFIX)*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_connect
check_placement -verbose
flow_check_supplies

write_db  $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# ----------------------------------------------------------------------------
# Timing of the changed design
# ----------------------------------------------------------------------------

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1e3}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner ss $out/6_final.spef
read_spef -corner ff $out/6_final.spef

# What each crossing exception matches on the changed database: the 1.1
# patterns by RTL path, and the change's own pair of spare flops
proc match_text {objects} {
  set names [lsort [lmap object $objects {get_full_name $object}]]
  set spares [lsearch -all -inline -glob $names "$::env(SPARE_PREFIX)*"]
  format "%4d objects, spares: %s" [llength $names] [expr {[llength $spares] ? [join $spares] : "none"}]
}
set matches [open $reports/eco_constraint_matches.txt w]
set acc_sat_flops {}
foreach net {eco_acc_sat_snapshot_n eco_acc_sat_status_n} {
  lappend acc_sat_flops [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
}
foreach {label objects} [list \
    "ring_clk to synchronizers (to)"       [get_pins {u_ring_node.u_sync_toggle.meta*/D u_ring_node.u_sync_req.meta*/D}] \
    "configuration (from)"                 [get_cells {u_ring_node.reg_*}] \
    "holding register (to)"                [get_cells {u_ring_node.cfg_enable* u_ring_node.cfg_nec_*
                                             u_ring_node.cfg_frame_blocks* u_ring_node.cfg_set_frames*
                                             u_ring_node.cfg_inv_shift*}] \
    "clk to acknowledge synchronizer (to)" [get_pins {u_ring_node.u_sync_ack.meta*/D}] \
    "snapshot* (from)"                     [get_cells {u_ring_node.snapshot*}] \
    "status_ring* (to)"                    [get_cells {u_ring_node.status_ring*}] \
    "ACC_SAT snapshot bit (from)"          [lindex $acc_sat_flops 0] \
    "ACC_SAT status bit (to)"              [lindex $acc_sat_flops 1]] {
  puts $matches [format "%-38s %s" $label [match_text $objects]]
}
close $matches

set new_nets [get_nets eco_acc_sat_*]
report_checks -path_delay max -scenes ss -through $new_nets -group_path_count 20 -fields {slew capacitance fanout} \
  > $reports/eco_setup_ss.txt
report_checks -path_delay min -scenes ff -through $new_nets -group_path_count 20 -fields {slew capacitance fanout} \
  > $reports/eco_hold_ff.txt
report_checks -path_delay max -scenes ss -group_path_count 5 > $reports/eco_setup_ss_design.txt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/eco_hold_ff_design.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

set setup_new [get_property [lindex [find_timing_paths -path_delay max -through $new_nets -sort_by_slack] 0] slack]
set hold_new  [get_property [lindex [find_timing_paths -path_delay min -through $new_nets -sort_by_slack] 0] slack]
puts [format "eco timing: new paths setup %.1f ps hold %.1f ps, design setup %.1f ps hold %.1f ps" \
  $setup_new $hold_new [sta::worst_slack -max] [sta::worst_slack -min]]
