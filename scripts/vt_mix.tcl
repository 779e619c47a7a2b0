# ============================================================================
# vt_mix.tcl    Threshold voltage mix of the placed cells
# ============================================================================

set slvt_max_pct 25.0
set rvt_min_pct  30.0

proc fail {text} {
  puts "VT MIX FAIL: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![info exists ::env(VT_MIX_DESIGN)]} {
  fail "VT_MIX_DESIGN names no database or DEF"
}
set design $::env(VT_MIX_DESIGN)
if {![file isfile $design]} {
  fail "no design $design"
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
  } else {
    set platform /opt/orfs/flow/platforms/asap7
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $design
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$design holds no block"
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

# Every standard cell is counted by its flavour, in three groups: taps (LEF
# class WELLTAP), fill and decap (both class SPACER in this kit, told apart by
# name) and the rest. Macros are not standard cells.
foreach group {logic decap fill tap} {
  foreach flavour {R L SL} {
    set count($group,$flavour) 0
  }
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    fail "cell [$inst getName] of $name has no threshold flavour in its name"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set group tap
  } elseif {[string match DECAP* $name]} {
    set group decap
  } elseif {$type eq "CORE_SPACER"} {
    set group fill
  } else {
    set group logic
  }
  incr count($group,$flavour)
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed in $design"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc share {groups} {
  upvar count count
  set total 0
  foreach flavour {R L SL} {
    set part($flavour) 0
    foreach group $groups {
      incr part($flavour) $count($group,$flavour)
    }
    incr total $part($flavour)
  }
  if {$total == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  list $total \
    [expr {100.0 * $part(SL) / $total}] \
    [expr {100.0 * $part(L) / $total}] \
    [expr {100.0 * $part(R) / $total}]
}

puts "Vt mix of $design"
puts [format "%-36s %8s %7s %7s %7s" "Cells counted" "Cells" "SLVT" "LVT" "RVT"]
foreach {label groups} {
  "all but fill and tap (judged)"     {logic decap}
  "all, fill and tap included"        {logic decap fill tap}
  "all but fill, tap and decap"       {logic}
} {
  lassign [share $groups] total slvt lvt rvt
  puts [format "%-36s %8d %6.1f%% %6.1f%% %6.1f%%" $label $total $slvt $lvt $rvt]
}
puts [format "Taps %d, fill %d, decap %d" \
  [expr {$count(tap,R) + $count(tap,L) + $count(tap,SL)}] \
  [expr {$count(fill,R) + $count(fill,L) + $count(fill,SL)}] \
  [expr {$count(decap,R) + $count(decap,L) + $count(decap,SL)}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

lassign [share {logic decap}] total slvt lvt rvt
if {$total == 0} {
  fail "no standard cell in $design"
}
set verdict [format "SLVT %.1f%% (at most %.0f%%), RVT %.1f%% (at least %.0f%%) of %d cells" \
  $slvt $slvt_max_pct $rvt $rvt_min_pct $total]
if {$slvt > $slvt_max_pct || $rvt < $rvt_min_pct} {
  fail $verdict
}
puts "VT MIX PASS: $verdict"
exit 0
