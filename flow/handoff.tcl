# ============================================================================
# handoff.tcl    Abstract LEF and per-corner timing views
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set views    $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)
set reports  $views/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Timing libraries, one corner
# ----------------------------------------------------------------------------

# Only the corner of this view is loaded. With several corners loaded, the
# fast view takes figures of the slow corner (the minimum period with the
# router, the clock-to-output with OpenROAD).
if {$view ne "lef"} {
  set corner [string toupper $view]
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Recovered database
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# Every layer in use is blocked over the whole die, so that the top routes
# nothing across the macro. The M9 straps of VDD and VSS stay as pins.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/otdr.lef
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# A net that the file misses or names wrongly means that the parasitics
# belong to another layout, so any warning stops the view.
proc read_parasitics {file} {
  utl::teeStringBegin
  read_spef $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
    flow_fail "[file tail $file] does not match the recovered database"
  }
}

# The layout tool's own timer settings, where it has any, so that the model
# is timed as sign-off times the macro.
if {[info exists ::env(HANDOFF_TIMING_TCL)] && $::env(HANDOFF_TIMING_TCL) ne ""} {
  source $::env(HANDOFF_TIMING_TCL)
}

read_parasitics $views/otdr_$view.spef

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
  flow_fail "the view constraints read with warnings"
}

# The constraints set loads after the port budgets have asked for clock
# arrivals, and those loads count only once the parasitics are read again.
read_parasitics $views/otdr_$view.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name otdr_$view -cell_name otdr $views/otdr_$view.lib

# The mean clock arrival from the clock pins, without a driver, is the
# insertion delay that the top balances to. The port budgets count from the
# register nearest that mean, from its late arrival for a -max delay and its
# early arrival for a -min delay.
set arrival [open $reports/clock_arrival_$view.txt w]
foreach clock {clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  puts $arrival [format "%-9s mean %6.1f  early %6.1f  late %6.1f" $clock [mean_clock_arrival $clock] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $arrival

report_checks -path_delay max -group_path_count 5 > $reports/${view}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/${view}_hold.txt
