# ============================================================================
# check_spares.tcl    Spare-cell clusters on a routed database
# ============================================================================

set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc pass {text} {
  puts "pass $text"
}

proc stop {text} {
  puts "SPARES FAIL: $text"
  exit 1
}

foreach name {SPARE_DB SPARE_START SPARE_PREFIX SPARE_REACH SPARE_CELLS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(SPARE_DB) $::env(SPARE_START)] {
  if {![file isfile $file]} {
    stop "no database $file"
  }
}
set prefix $::env(SPARE_PREFIX)
set reach  $::env(SPARE_REACH)

# ----------------------------------------------------------------------------
# Spares at placement
# ----------------------------------------------------------------------------

# The clock-tree stage's DEF is the reference: every spare that it placed
# must stand in the checked database with the same master, place and
# orientation.
array set orient_of {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
set start [dict create]
set def [open $::env(SPARE_START)]
while {[gets $def line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]
      && [string match "$prefix*" $name]} {
    dict set start $name [list $master [list $x $y] $orient_of($orient)]
  }
}
close $def
if {![dict size $start]} {
  stop "no spare cells in $::env(SPARE_START)"
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Cells by cluster
# ----------------------------------------------------------------------------

# A cluster is every spare whose name shares the part before the cell label.
set expected [dict create tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R]
foreach {cell count} $::env(SPARE_CELLS) {
  for {set copy 0} {$copy < $count} {incr copy} {
    dict set expected [string tolower $cell]_$copy ${cell}_ASAP7_75t_R
  }
}

set clusters [dict create]
set spares   [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "$prefix*" $name]} {
    continue
  }
  dict set spares $name $inst
  if {![regexp {^(.*_\d+)_([a-z0-9]+(?:_\d+)?)$} $name -> cluster label]} {
    fault "spare $name does not follow the cluster naming"
    continue
  }
  dict lappend clusters $cluster [list $label $inst]
}

set missing 0
dict for {name entry} $start {
  if {![dict exists $spares $name]} {
    fault "spare $name of the clock-tree stage is gone"
    incr missing
    continue
  }
  set inst [dict get $spares $name]
  lassign $entry master location orient
  if {[[$inst getMaster] getName] ne $master} {
    fault "spare $name is [[$inst getMaster] getName], placed as $master"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    fault "spare $name moved from $location $orient to [$inst getLocation] [$inst getOrient]"
  }
}
dict for {name inst} $spares {
  if {![dict exists $start $name]} {
    fault "spare $name was not placed with the others"
  }
}

dict for {cluster cells} $clusters {
  set labels [lsort [lmap cell $cells {lindex $cell 0}]]
  if {$labels ne [lsort [dict keys $expected]]} {
    fault "cluster $cluster holds [llength $labels] cells ($labels), not the [dict size $expected] of a cluster"
    continue
  }
  foreach cell $cells {
    lassign $cell label inst
    if {[[$inst getMaster] getName] ne [dict get $expected $label]} {
      fault "spare [$inst getName] is [[$inst getMaster] getName], not [dict get $expected $label]"
    }
  }
}

# ----------------------------------------------------------------------------
# Placement, ties and loads
# ----------------------------------------------------------------------------

# A tie net is driven by its cluster's tie cell and reaches spare inputs
# alone. Every other spare output is open or drives nothing.
proc tie_driver {net} {
  global prefix
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match "$prefix*" [[$iterm getInst] getName]]} {
      return ""
    }
  }
  if {[llength [$net getBTerms]] || $driver eq ""} {
    return ""
  }
  if {![string match {TIE[HL][IO]x1_*} [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

set unplaced 0
set untied   0
set loaded   0
set touchable 0
dict for {name inst} $spares {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "spare $name is [$inst getPlacementStatus], not fixed"
    incr unplaced
  }
  if {![$inst isDoNotTouch]} {
    fault "spare $name is not dont_touch"
    incr touchable
  }
  set tie [string match {TIE*} [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [tie_driver $net] eq ""} {
        fault "spare input $pin is not tied"
        incr untied
      }
    } elseif {[$iterm isOutputSignal] && !$tie && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        fault "spare output $pin drives [$net getName]"
        incr loaded
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Reach and unit regions
# ----------------------------------------------------------------------------

# The centre of a cluster is the mean of its cells' centres. Each standard
# cell's Manhattan distance to the nearest centre is measured, and a
# cluster's unit region is the unit with most named cells within 10 um.
proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centres {}
dict for {cluster cells} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [centre [[lindex $cell 1] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}

set worst 0.0
set worst_cell ""
set judged 0
array set near {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] || [string match "$prefix*" $name]} {
    continue
  }
  incr judged
  lassign [centre [$inst getBBox]] x y
  set unit ""
  regexp {^u_([a-z_]+)(?:\\?\[(\d+)\\?\])?[./]} $name -> unit index
  if {$unit ne ""} {
    append unit $index
  }
  set nearest Inf
  foreach entry $centres {
    lassign $entry cluster cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
    if {$distance <= 10.0 && $unit ne ""} {
      incr near($cluster,$unit)
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $name
  }
}

set regions [dict create]
foreach entry $centres {
  set cluster [lindex $entry 0]
  set region top
  set most 0
  foreach key [array names near "$cluster,*"] {
    if {$near($key) > $most} {
      set most $near($key)
      set region [lindex [split $key ,] 1]
    }
  }
  dict lappend regions [regsub {\d+$} $region {}] $cluster
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set types [dict create]
dict for {name inst} $spares {
  dict incr types [[$inst getMaster] getName]
}
puts "spare cells by type:"
foreach type [lsort [dict keys $types]] {
  puts [format "  %-26s %5d" $type [dict get $types $type]]
}
puts "clusters by unit region (unit with most cells within 10 um):"
foreach region [lsort [dict keys $regions]] {
  puts [format "  %-26s %5d" $region [llength [dict get $regions $region]]]
}
puts [format "spare cells %d in %d clusters, %.2f%% of %d standard cells" [dict size $spares] \
  [dict size $clusters] [expr {100.0 * [dict size $spares] / ($judged + [dict size $spares])}] \
  [expr {$judged + [dict size $spares]}]]

if {$missing == 0 && [dict size $spares] == [dict size $start]} {
  pass "placement: all [dict size $start] spares of the clock-tree stage stand with their masters and places"
}
if {$unplaced == 0 && $touchable == 0} {
  pass "fixed: every spare is fixed and dont_touch"
}
if {$untied == 0} {
  pass "tied: every spare input is driven by a tie cell of its cluster"
}
if {$loaded == 0} {
  pass "unloaded: no spare output drives a load"
}
if {$worst > $reach} {
  fault [format "reach: %s is %.1f um from the nearest cluster, over %.1f um" $worst_cell $worst $reach]
} else {
  pass [format "reach: every standard cell within %.1f um of a cluster (worst %.1f um, %s)" $reach $worst $worst_cell]
}

if {$faults} {
  puts "SPARES FAIL: $faults faults"
  exit 1
}
puts "SPARES PASS"
