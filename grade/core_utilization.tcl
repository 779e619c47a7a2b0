# ============================================================================
# core_utilization.tcl    Utilization that gives the 1.0 GHz core
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Target core from the 1.0 GHz floorplan
# ----------------------------------------------------------------------------

set margin $::env(FP_CORE_MARGIN)
set def [open $::env(GRADE_BASE_DEF)]
set text [read $def]
close $def
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_x die_y] ||
    ![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu]} {
  error "core_utilization: no DIEAREA in $::env(GRADE_BASE_DEF)"
}
set target_width  [expr {double($die_x) / $def_dbu - 2 * $margin}]
set target_height [expr {double($die_y) / $def_dbu - 2 * $margin}]

# ----------------------------------------------------------------------------
# Cell and macro area, as the floorplan counts them
# ----------------------------------------------------------------------------

# Plain flops count at the size of their scan twins, and area is summed by
# unit for the lane columns and the east strip.
set cell_area  0.0
set macro_area 0.0
set unit_area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [area_um2 $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set area [area_um2 [$db findMaster $twin]]
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [plain_name $inst] .] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

proc units_area {patterns} {
  global unit_area
  set total 0.0
  dict for {unit area} $unit_area {
    foreach pattern $patterns {
      if {[string match $pattern $unit]} {
        set total [expr {$total + $area}]
        break
      }
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The floorplan rounds the width to sites and the height to a step of whole
# rows and M4 tracks, so each target size takes a band of core areas. The
# utilization is set at the middle of the band that both sizes share.
set aspect      $::env(FP_ASPECT)
set site_width  0.054
set row_step    2.16
set sites       [expr {round($target_width / $site_width)}]
set steps       [expr {round($target_height / $row_step)}]
set width_low   [expr {pow(($sites - 0.5) * $site_width, 2) / $aspect}]
set width_high  [expr {pow(($sites + 0.5) * $site_width, 2) / $aspect}]
set height_low  [expr {($steps - 0.5) * $row_step * $sites * $site_width}]
set height_high [expr {($steps + 0.5) * $row_step * $sites * $site_width}]
set area_low    [expr {max($width_low, $height_low)}]
set area_high   [expr {min($width_high, $height_high)}]
if {$area_low >= $area_high} {
  error "core_utilization: no core area gives $target_width x $target_height"
}
set core_area   [expr {($area_low + $area_high) / 2}]
set utilization [format %.6f [expr {($cell_area + $macro_area) / $core_area}]]

# ----------------------------------------------------------------------------
# The floorplan's sizes at that utilization
# ----------------------------------------------------------------------------

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {$site_width * round(sqrt($core_area * $aspect) / $site_width)}]
set core_height [expr {$row_step * round($core_area / $core_width / $row_step)}]

set lane_master  [$db findMaster fakeregfile_128x64]
set range_master [$db findMaster fakeram_256x64]
set sram_width   [expr {double([$lane_master getWidth]) / $dbu}]
set range_width  [expr {double([$range_master getWidth]) / $dbu}]
set channel      $::env(FP_CHANNEL_MIN)
set lane_cells   [units_area {u_lane\[*\]}]
set east_cells   [units_area $::env(FP_EAST_UNITS)]

# Macros stand where they stood at 1.0 GHz only while the lane columns and
# the east strip keep their floor widths, which their cell areas do not set.
set column_cells [expr {($lane_cells / $utilization / 4 + 2 * [area_um2 $lane_master]) / $core_height}]
set column_floor [expr {$sram_width + $channel + 0.048}]
set east_cells_width [expr {($east_cells / $utilization + [area_um2 $range_master]) / $core_height}]
set east_floor   [expr {$range_width + $channel}]

puts [format "utilization: cells %.1f um2, macros %.1f um2, lanes %.1f um2, east units %.1f um2" \
  $cell_area $macro_area $lane_cells $east_cells]
puts [format "utilization: band %.1f to %.1f um2, utilization %s" $area_low $area_high $utilization]
puts [format "utilization: core %.3f x %.3f um, target %.3f x %.3f um" \
  $core_width $core_height $target_width $target_height]
puts [format "utilization: lane column by area %.2f um, floor %.2f um" $column_cells $column_floor]
puts [format "utilization: east strip by area %.2f um, floor %.2f um" $east_cells_width $east_floor]

set failed 0
if {abs($core_width - $target_width) > 0.001 || abs($core_height - $target_height) > 0.001} {
  puts "utilization: FAIL, the core differs from the target"
  set failed 1
}
if {$column_cells > $column_floor || $east_cells_width > $east_floor} {
  puts "utilization: FAIL, the lane columns or east strip grow past their floors"
  set failed 1
}
if {$failed} {
  exit 1
}

set out [open $::env(GRADE_UTILIZATION) w]
puts $out $utilization
close $out
