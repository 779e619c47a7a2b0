# ============================================================================
# check_floorplan.tcl    Floorplan and scan targets on a placed design
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set part   $::env(CHECK_PART)
set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc pass {text} {
  puts "pass $text"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

set core [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_right  [$core xMax]
set core_top    [$core yMax]
set core_area   [expr {[um [expr {$core_right - $core_left}]] * [um [expr {$core_top - $core_bottom}]]}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set aspect [expr {double($core_right - $core_left) / ($core_top - $core_bottom)}]
if {abs($aspect - $::env(FP_ASPECT)) > 0.05 * $::env(FP_ASPECT)} {
  fault [format "outline: core aspect %.3f, target %.2f" $aspect $::env(FP_ASPECT)]
} else {
  pass [format "outline: core %.2f x %.2f um, aspect %.3f" \
    [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] $aspect]
}

# On the floorplan, before placement adds buffers, the utilization is the
# synthesized cells with their scan flops and the macros over the core. Taps
# are left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
pass [format "utilization: %.3f at the %s" $utilization $part]

# The outline was fixed at RTL freeze: the core holds the frozen placed area
# at the target utilization and aspect, rounded to whole sites and to rows
# that are whole M4 track pitches. A later netlist keeps that outline, so its
# own utilization above is reported and not judged.
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set track_pitch [[$tech findLayer M4] getPitch]
set row_step $row_height
while {$row_step % $track_pitch} {
  incr row_step $row_height
}
set frozen_core [expr {$::env(FP_FROZEN_AREA) / $::env(FP_UTILIZATION) * $dbu * $dbu}]
set width  [expr {$site_width * round(sqrt($frozen_core * $::env(FP_ASPECT)) / $site_width)}]
set height [expr {$row_step * round($frozen_core / $width / $row_step)}]
if {$width != $core_right - $core_left || $height != $core_top - $core_bottom} {
  fault [format "outline: core %.3f x %.2f um, but %.0f um2 at %.2f and %.2f gives %.3f x %.2f um" \
    [um [expr {$core_right - $core_left}]] [um [expr {$core_top - $core_bottom}]] \
    $::env(FP_FROZEN_AREA) $::env(FP_UTILIZATION) $::env(FP_ASPECT) [um $width] [um $height]]
} else {
  pass [format "outline: %.0f um2 at %.2f utilization and %.2f aspect gives the core" \
    $::env(FP_FROZEN_AREA) $::env(FP_UTILIZATION) $::env(FP_ASPECT)]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fault "macros: [llength $macros] found, 10 expected"
}
set macro_faults $faults

# ASAP7 macros may not turn by 90 degrees.
foreach macro $macros {
  set orient [$macro getOrient]
  if {$orient ni {R0 R180 MX MY}} {
    fault "macros: [plain [$macro getName]] is $orient"
  }
  set box [$macro getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top} {
    fault "macros: [plain [$macro getName]] leaves the core"
  }
}

# Lane SRAMs stand on the south edge (lanes 0 to 3, west to east) and on the
# north edge (lanes 4 to 7, east to west), flush with the core.
set lane_x {}
foreach macro $macros {
  if {![regexp {u_lane\[(\d+)\]} [plain [$macro getName]] -> lane]} {
    continue
  }
  set box [$macro getBBox]
  dict set lane_x $lane [$box xMin]
  if {$lane < 4 && [$box yMin] != $core_bottom} {
    fault "macros: lane $lane SRAM is not flush with the south edge"
  }
  if {$lane >= 4 && [$box yMax] != $core_top} {
    fault "macros: lane $lane SRAM is not flush with the north edge"
  }
}
if {[dict size $lane_x] == 8} {
  foreach {west east} {0 1 1 2 2 3 7 6 6 5 5 4} {
    if {[dict get $lane_x $west] >= [dict get $lane_x $east]} {
      fault "macros: lane $west SRAM is not west of lane $east"
    }
  }
} else {
  fault "macros: [dict size $lane_x] lane SRAMs found, 8 expected"
}

# Pins face the cells: no macro's signal pin lies on a core edge.
foreach macro $macros {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] <= $core_left || [$pin_box xMax] >= $core_right} {
      fault "macros: pins of [plain [$macro getName]] face the core edge"
      break
    }
  }
}

# Keep-outs: no standard cell within the halo, and every channel between a
# macro and the core edge or another macro is either closed or wide enough
# for rows with taps.
set channel [expr {round($::env(FP_CHANNEL_MIN) * $dbu)}]
set site    [[lindex [$block getRows] 0] getSite]
set site    [$site getWidth]
if {$part eq "placement"} {
  set halo [expr {round($::env(FP_MACRO_HALO) * $dbu) - 1}]
  set crowded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr crowded
      }
    }
  }
  if {$crowded} {
    fault "keep-outs: $crowded cells inside a macro halo"
  } else {
    pass "keep-outs: no cell inside a macro halo of $::env(FP_MACRO_HALO) um"
  }
}

foreach macro $macros {
  set box [$macro getBBox]
  set gaps [list [expr {[$box xMin] - $core_left}] [expr {$core_right - [$box xMax]}] \
    [expr {[$box yMin] - $core_bottom}] [expr {$core_top - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set far [$other getBBox]
    set overlap_y [expr {min([$box yMax], [$far yMax]) - max([$box yMin], [$far yMin])}]
    set overlap_x [expr {min([$box xMax], [$far xMax]) - max([$box xMin], [$far xMin])}]
    if {$overlap_y > 0 && $overlap_x > 0} {
      fault "macros: [plain [$macro getName]] overlaps [plain [$other getName]]"
    }
    if {$overlap_y > 0 && [$far xMin] >= [$box xMax]} {
      lappend gaps [expr {[$far xMin] - [$box xMax]}]
    }
    if {$overlap_x > 0 && [$far yMin] >= [$box yMax]} {
      lappend gaps [expr {[$far yMin] - [$box yMax]}]
    }
  }
  # A sliver narrower than a site holds no cell and counts as closed.
  foreach gap $gaps {
    if {$gap > $site && $gap < $channel} {
      fault [format "keep-outs: channel of %.2f um beside %s" [um $gap] [plain [$macro getName]]]
    }
  }
}

if {$faults == $macro_faults} {
  pass "macros: [llength $macros] in R0, R180, MX or MY, lanes in order, no narrow channel"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides west }
  if {[$box xMax] >= [$die xMax]} { lappend sides east }
  if {[$box yMin] <= [$die yMin]} { lappend sides south }
  if {[$box yMax] >= [$die yMax]} { lappend sides north }
  return $sides
}

set sides {
  ref_*      north
  bs_*       west
  clk        west
  rst_n      west
  scan_en    west
  scan_in*   west
  res_*      east
  ring_*     east
  scan_out*  east
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fault "pins: no side given for $name"
    continue
  }
  set found [side_of $bterm]
  if {$wanted ni $found} {
    fault "pins: $name is on [expr {[llength $found] ? $found : "no edge"}], not $wanted"
    incr misplaced
  }
  if {$wanted eq "north" && [um [expr {[[$bterm getBBox] xMax] - [$die xMin]}]] > $::env(FP_REFERENCE_SPAN)} {
    fault "pins: $name lies beyond $::env(FP_REFERENCE_SPAN) um of the north-west corner"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "pins: every port on its edge"
}

# ----------------------------------------------------------------------------
# Slot of release 2.0
# ----------------------------------------------------------------------------

# Either grade must fit the slot that the DSP top holds for release 2.0: the
# outline, every macro's place and orientation and every signal pin's shape
# equal the reference, and every supply shape of the reference (release
# 2.0's M9 straps among them) is still drawn. The grid may add supply shapes.
set reference [open $::env(FP_REFERENCE)]
set slot_faults $faults
set wanted_macros [dict create]
set wanted_pins   [dict create]
set wanted_supply {}
while {[gets $reference line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line]
  switch -- [lindex $fields 0] {
    die -
    core {
      set box [expr {[lindex $fields 0] eq "die" ? $die : $core}]
      set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$found ne [lrange $fields 1 4]} {
        fault "slot: [lindex $fields 0] is ($found), not ([lrange $fields 1 4])"
      }
    }
    macro {
      dict set wanted_macros [lindex $fields 1] [lrange $fields 2 5]
    }
    pin {
      dict set wanted_pins [lindex $fields 1] [lrange $fields 2 6]
    }
    supply {
      lappend wanted_supply [lrange $fields 1 6]
    }
    default {
      fault "slot: unread line of $::env(FP_REFERENCE): $line"
    }
  }
}
close $reference
if {[dict size $wanted_macros] != 10 || [dict size $wanted_pins] == 0 || [llength $wanted_supply] == 0} {
  fault "slot: $::env(FP_REFERENCE) holds [dict size $wanted_macros] macros, [dict size $wanted_pins] pins and [llength $wanted_supply] supply shapes"
}

foreach macro $macros {
  set name [plain [$macro getName]]
  set box  [$macro getBBox]
  set found [list [[$macro getMaster] getName] [$box xMin] [$box yMin] [$macro getOrient]]
  if {![dict exists $wanted_macros $name]} {
    fault "slot: macro $name is not in the reference"
  } elseif {$found ne [dict get $wanted_macros $name]} {
    fault "slot: macro $name is ($found), not ([dict get $wanted_macros $name])"
  }
  dict unset wanted_macros $name
}
foreach name [dict keys $wanted_macros] {
  fault "slot: macro $name of the reference is missing"
}

set moved_pins 0
set signal_pins 0
set supply_boxes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      lappend supply_boxes [list $name {*}$box]
    }
    continue
  }
  incr signal_pins
  if {![dict exists $wanted_pins $name]} {
    fault "slot: pin $name is not in the reference"
  } elseif {$boxes ne [list [dict get $wanted_pins $name]]} {
    incr moved_pins
    if {$moved_pins <= 10} {
      fault "slot: pin $name is ([join $boxes]), not ([dict get $wanted_pins $name])"
    }
  }
  dict unset wanted_pins $name
}
if {$moved_pins > 10} {
  fault "slot: [expr {$moved_pins - 10}] more pins moved"
}
if {[dict size $wanted_pins]} {
  fault "slot: [dict size $wanted_pins] pins of the reference are missing, [lindex [dict keys $wanted_pins] 0] first"
}

set lost_supply 0
foreach shape $wanted_supply {
  if {$shape ni $supply_boxes} {
    incr lost_supply
  }
}
if {$lost_supply} {
  fault "slot: $lost_supply supply shapes of the reference are not drawn"
}

set supply_pins [llength [lsort -unique [lmap shape $supply_boxes {lindex $shape 0}]]]
if {$faults == $slot_faults} {
  pass [format "slot: outline, 10 macros and %d pins (%d signal, %d supply) as in release 2.0, its %d supply shapes kept of %d" \
    [expr {$signal_pins + $supply_pins}] $signal_pins $supply_pins [llength $wanted_supply] [llength $supply_boxes]]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M1 to M7: the flow's routing limit and every signal pin
# and wire already drawn.
if {![regexp {^M(\d)-M(\d)$} $::env(SIGNAL_LAYERS) -> low high] || $high > 7} {
  fault "layers: signal routing set to $::env(SIGNAL_LAYERS)"
}
set high_shapes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_shapes
    }
  }
}
if {$high_shapes} {
  fault "layers: $high_shapes signal shapes above M7"
} else {
  pass "layers: signals limited to $::env(SIGNAL_LAYERS)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The next element of a chain behind a net, through buffers and inverters that
# placement put in: a scan flop's SI or a lockup latch's D, or else whether
# the net reaches scan_out. A link that leaves a reset synchronizer hangs on
# the buffered reset tree, nine levels deep at 833 ps.
proc chain_step {net chain} {
  set pending [list $net]
  for {set depth 0} {$depth < 12 && [llength $pending]} {incr depth} {
    set further {}
    foreach net $pending {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return [list "" 1]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin    [[$iterm getMTerm] getName]
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
          return [list $inst 0]
        }
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set pending $further
  }
  return [list "" 0]
}

# Each chain is traced from scan_in to scan_out over SI and QN, through lockup
# latches, and must hold a share of the scan flops. No chain may step from a
# synchronizer's first stage to anything but its second stage.
if {$part eq "placement"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained 0
  set chains 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fault "scan: no scan_in\[$chain\]"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set ended 0
    while {$length <= $scan_flops} {
      lassign [chain_step $net $chain] next ended
      if {$next eq ""} {
        break
      }
      if {$previous ne "" && [regexp {^(.*)\.meta(_n)?\$} [plain [$previous getName]] -> prefix]} {
        if {![string match "$prefix.*" [plain [$next getName]]]} {
          fault "scan: chain $chain goes from [plain [$previous getName]] to [plain [$next getName]]"
        }
      }
      if {[string match SDFH* [[$next getMaster] getName]]} {
        incr length
        set net [[$next findITerm QN] getNet]
      } else {
        set net [[$next findITerm Q] getNet]
      }
      set previous $next
    }
    if {!$ended} {
      fault "scan: chain $chain does not reach scan_out\[$chain\] after $length flops"
    } else {
      incr chains
    }
    incr chained $length
  }
  if {$chained != $scan_flops || $chains != $::env(SCAN_CHAINS)} {
    fault "scan: $chains chains hold $chained of $scan_flops scan flops"
  } else {
    pass "scan: $chains chains hold all $scan_flops scan flops"
  }
}

set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fault "scan: $plain_flops flops without scan"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$faults} {
  puts "check_floorplan: $faults faults"
  exit 1
}
puts "check_floorplan: all targets met"
