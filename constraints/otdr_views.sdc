# ============================================================================
# otdr_views.sdc    Constraints for writing the timing views
# ============================================================================

# The views are written from the functional constraints with two kinds of
# line left out, so that the mode keeps a single source.
#
# set_driving_cell: write_timing_model counts the clock port's driver into
# every arc (about 25 ps on ASAP7), and the top would count it again.
#
# set_case_analysis on scan_en: held at 0, scan_en has no arc in the view.
# Released, it gets setup and hold arcs against clk and ring_clk, which the
# top needs for scan shift. Its paths end only on scan enables of flops and
# clock gates, so no other arc changes.
set func_file [file join [file dirname [info script]] otdr_func.sdc]
set func_in   [open $func_file]
set func_text [read $func_in]
close $func_in

set view_lines {}
set drivers    0
set held       0
foreach line [split $func_text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr drivers
  } elseif {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports scan_en\]} $line]} {
    incr held
  } else {
    lappend view_lines $line
  }
}
if {!$drivers || !$held} {
  error "otdr_views.sdc: otdr_func.sdc has no set_driving_cell or no scan_en case analysis"
}
eval [join $view_lines \n]
