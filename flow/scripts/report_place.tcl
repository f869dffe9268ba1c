# Summary of the placed design: instance counts, threshold voltages, area and setup slack

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 taps 0 macros 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      dict incr counts slvt
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      dict incr counts buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts "placed standard cells (taps excluded): [dict get $counts cells]"
puts "  of which buffers: [dict get $counts buffers]"
puts "  of which SLVT: [dict get $counts slvt]\
  ([format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]%)"
puts "tap cells: [dict get $counts taps]"
puts "macros: [dict get $counts macros]"
puts "cell area: [format %.0f $cell_area] um2, macro area: [format %.0f $macro_area] um2"
puts "utilization: [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%\
  of [format %.1f [expr {[$core dx] / double($dbu)}]] x [format %.1f [expr {[$core dy] / double($dbu)}]] um"
foreach corner $::env(CORNERS) {
  puts "setup at $corner: WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout}
