# ============================================================================
# otdr_1200_func.sdc    Functional mode constraints, 1.2 GHz grade
# ============================================================================

set grade_clk_period 833

# ----------------------------------------------------------------------------
# Release 1.2 constraints at the grade's period
# ----------------------------------------------------------------------------

# The functional constraints are read with create_clock handing clk the
# grade's period. A second create_clock after them would define clk anew,
# which the layout tool reports as a warning, and the flow stops on it.
rename create_clock grade_create_clock
proc create_clock {args} {
  set name [lsearch -exact $args -name]
  set period [lsearch -exact $args -period]
  if {$name >= 0 && $period >= 0 && [lindex $args $name+1] eq "clk"} {
    lset args $period+1 $::grade_clk_period
  }
  grade_create_clock {*}$args
}

# The patched RTL holds the ACC_SAT snapshot and status bits as bit 132 of
# u_ring_node.snapshot and status_ring, which the crossing constraints match.
# The metal change's own constraints name two spare flops of the 1.1 layout
# instead, which a netlist of the patched RTL does not have, so they are not
# read here.
set grade_status [catch {source [file join [file dirname [info script]] .. constraints otdr_func.sdc]} grade_error]

rename create_clock ""
rename grade_create_clock create_clock
if {$grade_status} {
  error $grade_error
}
