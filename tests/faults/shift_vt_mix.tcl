# ============================================================================
# shift_vt_mix.tcl    Deliberate test bug: RVT cells moved past the Vt limits
# ============================================================================

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# SL takes SLVT up to 30% of the judged cells, past the 25% limit. L takes
# RVT down to 25%, under the 30% floor.
set flavour $::env(FAULT_FLAVOUR)
if {$flavour ni {SL L}} {
  error "FAULT_FLAVOUR $flavour is neither SL nor L"
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The Vt mix judges every standard cell but taps and fill.
set judged 0
set count(SL) 0
set count(L)  0
set count(R)  0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_WELLTAP" ||
      [string match TAPCELL* $name] ||
      ([$master getType] eq "CORE_SPACER" && ![string match DECAP* $name])} {
    continue
  }
  incr judged
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> cell_flavour]} {
    incr count($cell_flavour)
  }
  if {[string match *_ASAP7_75t_R $name] && ![$inst isDoNotTouch]} {
    lappend candidates $inst
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

if {$flavour eq "SL"} {
  set wanted [expr {int(ceil(0.30 * $judged)) - $count(SL)}]
} else {
  set wanted [expr {$count(R) - int(floor(0.25 * $judged))}]
}
if {$wanted > [llength $candidates]} {
  error "only [llength $candidates] RVT cells, $wanted needed"
}
set swapped 0
foreach inst $candidates {
  if {$swapped >= $wanted} {
    break
  }
  set name   [[$inst getMaster] getName]
  set master [$db findMaster [regsub {_R$} $name _$flavour]]
  if {$master eq "NULL" || ![$inst swapMaster $master]} {
    continue
  }
  incr swapped
}
if {$swapped < $wanted} {
  error "$swapped of $wanted RVT cells swapped to $flavour"
}
puts [format "swapped %d of %d judged cells from RVT to %s" $swapped $judged $flavour]

write_db $::env(FAULT_DB)
