# ============================================================================
# handoff.tcl    Abstract LEF and per-corner timing views
# ============================================================================

source $::env(FLOW_DIR)/checks.tcl

set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set views    $::env(HANDOFF_DIR)
set view     $::env(HANDOFF_VIEW)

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
# Final database
# ----------------------------------------------------------------------------

read_db $::env(FLOW_BUILD)/6_final.odb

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
# Parasitics
# ----------------------------------------------------------------------------

# A net that the file misses or names wrongly means that the parasitics
# belong to another layout, so any warning stops the view.
utl::teeStringBegin
read_spef $views/otdr_$view.spef
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
  flow_fail "otdr_$view.spef does not match the final database"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(HANDOFF_SDC)
set messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR)} $messages]} {
  flow_fail "the view constraints read with warnings"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name otdr_$view -cell_name otdr $views/otdr_$view.lib

set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 5 > $reports/handoff_${view}_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/handoff_${view}_hold.txt
