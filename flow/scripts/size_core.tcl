# Core outline from the scan netlist: 50% utilization, 1.6 times as wide as high

set utilization 0.50
set aspect 1.6
set margin 2.16

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Width in whole placement sites and M5 tracks (0.432 um), height in pairs of rows
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / 0.432) * 0.432}]
set height [expr {ceil($core_area / $width / 0.54) * 0.54}]

set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set die [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
set core [lmap value $core {format %.3f $value}]
set die [lmap value $die {format %.3f $value}]

set report [open $::env(CORE_SIZE_FILE) w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / $width / $height}]]"
puts $report "die $die"
puts $report "core $core"
close $report
utl::info FLW 910 "Core [format %.3f $width] x [format %.3f $height] um for\
  [format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros."
