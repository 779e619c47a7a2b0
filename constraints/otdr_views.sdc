# ============================================================================
# otdr_views.sdc    Functional constraints for the timing views
# ============================================================================

# The timing views are written without the set_driving_cell lines of the
# functional constraints. OpenROAD's write_timing_model counts the clock
# port's driver into every arc (about 25 ps on ASAP7), and the top would then
# count it a second time. The functional file is read here with those lines
# dropped, so that the mode keeps a single source.
set func_file [file join [file dirname [info script]] otdr_func.sdc]
set func_in   [open $func_file]
set func_text [read $func_in]
close $func_in

set view_lines {}
set dropped    0
foreach line [split $func_text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
  } else {
    lappend view_lines $line
  }
}
if {!$dropped} {
  error "otdr_views.sdc: no set_driving_cell line found in otdr_func.sdc"
}
eval [join $view_lines \n]
