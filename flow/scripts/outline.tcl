# Both outlines from the scan netlist at floorplan: the full core at 50% and
# 1.6:1, and the north strip whose removal takes the same cells to 55%

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Short core height in pairs of rows, the one nearest 55%
set row_pair 0.54
set exact [expr {$area / 0.55 / $width}]
set best {}
foreach candidate [list [expr {floor($exact / $row_pair) * $row_pair}] [expr {ceil($exact / $row_pair) * $row_pair}]] {
  set utilization [expr {$area / $width / $candidate}]
  if {$best eq {} || abs($utilization - 0.55) < abs([lindex $best 1] - 0.55)} {
    set best [list $candidate $utilization]
  }
}
lassign $best short_height short_utilization
set strip [expr {$height - $short_height}]

set short_die_height [expr {$die_height - $strip}]
set report [open $::env(OUTLINE_FILE) w]
foreach line [list \
    [format "cells_and_macros_um2 %.1f" $area] \
    [format "full_core_um %.3f x %.3f" $width $height] \
    [format "full_die_um %.3f x %.3f" $die_width $die_height] \
    [format "full_die_area_um2 %.1f" [expr {$die_width * $die_height}]] \
    [format "full_utilization %.4f" [expr {$area / $width / $height}]] \
    [format "north_strip_um %.3f" $strip] \
    [format "short_core_um %.3f x %.3f" $width $short_height] \
    [format "short_die_um %.3f x %.3f" $die_width $short_die_height] \
    [format "short_die_area_um2 %.1f" [expr {$die_width * $short_die_height}]] \
    [format "short_utilization %.4f" $short_utilization]] {
  puts $report $line
  puts $line
}
close $report
