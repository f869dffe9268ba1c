# Pins of the 1.25 GHz grade: each signal port gets the layer and shape that it has
# in dpac, from the table FAST_PINS (grade/fast/pins.txt), and stands fixed.
# A port of the netlist that the table lacks, or a table row without a port,
# stops the flow.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(FAST_PINS)]
set rows [split [read $handle] \n]
close $handle

set placed {}
foreach row $rows {
  if {$row eq {} || [string index $row 0] eq "#"} continue
  if {[llength $row] != 6} {
    utl::error FLW 1103 "$::env(FAST_PINS): unread row '$row'."
  }
  lassign $row name layer_name x_min y_min x_max y_max
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1104 "$::env(FAST_PINS) names $name, which the netlist has no port of."
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 1105 "$::env(FAST_PINS): no layer $layer_name."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
  $bpin setPlacementStatus FIRM
  lappend placed $name
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 1106 "Port [$bterm getName] has no row in $::env(FAST_PINS)."
  }
}
utl::info FLW 1107 "Placed [llength $placed] pins from $::env(FAST_PINS)."
