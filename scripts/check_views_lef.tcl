# ============================================================================
# check_views_lef.tcl    Abstract LEF against the routed database
# ============================================================================

set platform $::env(PLATFORM_DIR)
set lef      $::env(VIEWS_LEF)
set def      $::env(VIEWS_DEF)
set check    lef
source [file join [file dirname [info script]] check_views_common.tcl]

foreach file [list $lef $def] {
  if {![file isfile $file]} {
    fault "no file $file"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Database and abstract
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $def
read_lef -library $lef

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  fault "$lef has no macro [$block getName]"
  exit 1
}
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]

proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Shapes as "layer x0 y0 x1 y1" in die coordinates, sorted.
proc shapes {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

proc edge {shapes} {
  global width height
  set edges {}
  foreach shape $shapes {
    lassign $shape layer left bottom right top
    if {$left == 0}        { lappend edges west }
    if {$right == $width}  { lappend edges east }
    if {$bottom == 0}      { lappend edges south }
    if {$top == $height}   { lappend edges north }
  }
  return [lsort -unique $edges]
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

if {[$master getWidth] != $width || [$master getHeight] != $height} {
  fault "size [um [$master getWidth]] x [um [$master getHeight]] um, database die [um $width] x [um $height] um"
} else {
  pass "size [um $width] x [um $height] um, the database's die"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set database {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set database [$bterm getName] [shapes $boxes]
}
set abstract {}
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set abstract [$mterm getName] [shapes $boxes]
}

set missing [lmap name [dict keys $database] { if {[dict exists $abstract $name]} continue; set name }]
set extra   [lmap name [dict keys $abstract] { if {[dict exists $database $name]} continue; set name }]
if {[llength $missing] || [llength $extra]} {
  fault "pin names differ: missing [lrange $missing 0 4], not in the database [lrange $extra 0 4]"
} else {
  pass "[dict size $abstract] pin names, the database's"
}

set by_edge {}
set wrong_edge {}
set wrong_layer {}
set wrong_shape {}
dict for {name want} $database {
  if {![dict exists $abstract $name]} continue
  set have [dict get $abstract $name]
  set layers_want [lsort -unique [lmap shape $want { lindex $shape 0 }]]
  set layers_have [lsort -unique [lmap shape $have { lindex $shape 0 }]]
  if {$layers_have ne $layers_want} {
    lappend wrong_layer "$name on $layers_have, not $layers_want"
  } elseif {[edge $have] ne [edge $want]} {
    lappend wrong_edge "$name on [edge $have], not [edge $want]"
  } elseif {$have ne $want} {
    lappend wrong_shape $name
  }
  if {[llength [edge $want]] == 1} {
    set key "[edge $want] $layers_want"
    dict set by_edge $key [expr {[dict exists $by_edge $key] ? [dict get $by_edge $key] + 1 : 1}]
  }
}
foreach {list text} {wrong_layer layers wrong_edge edges wrong_shape shapes} {
  if {[llength [set $list]]} {
    fault "[llength [set $list]] pins differ in their $text, such as [lindex [set $list] 0]"
  }
}
if {![llength $wrong_layer] && ![llength $wrong_edge] && ![llength $wrong_shape]} {
  set supplies [lmap name {VDD VSS} { format "%s %d straps" $name [llength [dict get $database $name]] }]
  pass "every pin on the database's edge, layer and shapes:\
    [join [lmap {key count} $by_edge { format "%d on %s" $count $key }] {, }], [join $supplies {, }]"
}

# Pin spans along their edges, for the integration notes
set spans {}
dict for {name want} $database {
  if {[llength [edge $want]] != 1} {
    continue
  }
  lassign [lindex $want 0] layer left bottom right top
  set along [expr {[edge $want] in {north south} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
  set key [list [regsub {\[\d+\]$} $name {}] [edge $want] $layer]
  if {[dict exists $spans $key]} {
    lassign [dict get $spans $key] low high
    dict set spans $key [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
  } else {
    dict set spans $key [list $along $along]
  }
}
foreach key [lsort -index 1 [dict keys $spans]] {
  lassign $key name side layer
  lassign [dict get $spans $key] low high
  puts [format "  %-16s %-6s %-3s %s %8s to %8s um" $name $side $layer \
    [expr {$side in {north south} ? "x" : "y"}] [um $low] [um $high]]
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open [lmap layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer in $blocked} continue; set layer }]
if {[llength $open]} {
  fault "no obstruction over the whole die on [join $open {, }]"
} else {
  pass "M1 to M7 obstructed over the whole die (also [join [lmap layer $blocked { if {$layer in {M1 M2 M3 M4 M5 M6 M7}} continue; set layer }] {, }])"
}

exit [expr {$faults > 0}]
