# ============================================================================
# sdc_check.tcl    Clock, port delays and uncertainty as read
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(SDC_CHECK_DB)
flow_dont_use
flow_wire_models
if {$::env(SDC_CHECK_TREE)} {
  set ::clock_tree_built 1
}

with_output_to_variable ignored {report_tns}
utl::teeStringBegin
read_sdc $::env(SDC_CHECK_FILE)
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
puts "sdc check: $::env(SDC_CHECK_FILE) read with $warnings warnings"
if {$warnings} {
  puts $messages
  exit 1
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

report_clock_properties

# ----------------------------------------------------------------------------
# One path through each port group
# ----------------------------------------------------------------------------

# The lines kept are the clock edges, the external delays, the uncertainty
# and the required time, which show what the constraints set.
proc port_path {label args} {
  with_output_to_variable text {report_checks -path_delay max -scenes ss {*}$args -format full_clock_expanded}
  puts "sdc check: $label"
  foreach line [split $text \n] {
    if {[regexp {clock (clk|ring_clk) \(rise edge\)|input external delay|output external delay|clock uncertainty|data required time|^Startpoint|^Endpoint} $line]} {
      puts "  [string trim $line]"
    }
  }
}

port_path "reference port"   -from [get_ports {ref_i[*] ref_q[*] ref_valid}]
port_path "backscatter port" -from [get_ports {bs_i[*] bs_q[*] bs_valid bs_frame}]
port_path "result ready"     -from [get_ports res_ready]
port_path "result outputs"   -to   [get_ports {res_valid res_last res_data[*]}]
port_path "ring input"       -from [get_ports {ring_in_valid ring_in_data[*]}]
port_path "register to register, clk" -from [all_registers -clock clk] -to [all_registers -clock clk]

# ----------------------------------------------------------------------------
# Hold uncertainty and exceptions
# ----------------------------------------------------------------------------

with_output_to_variable text {report_checks -path_delay min -scenes ff -format full_clock_expanded}
foreach line [split $text \n] {
  if {[regexp {clock uncertainty} $line]} {
    puts "sdc check: hold [string trim $line]"
  }
}
with_output_to_variable text {report_checks -path_delay max -scenes ss -from [get_ports rst_n] -format full_clock_expanded}
foreach line [split $text \n] {
  if {[regexp {max_delay|data required time} $line]} {
    puts "sdc check: reset bound [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Crossing patterns on the ACC_SAT bit
# ----------------------------------------------------------------------------

foreach pattern {u_ring_node.snapshot* u_ring_node.status_ring*} {
  set cells [get_cells -quiet $pattern]
  set names [lmap cell $cells {get_full_name $cell}]
  set bit [llength [lsearch -all -glob $names {*\[132\]*}]]
  puts "sdc check: $pattern matches [llength $cells] cells, $bit of them bit 132"
}
