# A copy of the grade's database broken for the outline check: the core one
# row lower, in_valid 0.96 um north, and scan_out[3] on M6 in place of M5.
#   GOOD_ODB  the grade's database
#   BAD_ODB   the broken copy to write

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 270}]]
foreach {name dy layer} {in_valid 960 {} {scan_out[3]} 0 M6} {
  set bterm [$block findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set rect [list [$box xMin] [expr {[$box yMin] + $dy}] [$box xMax] [expr {[$box yMax] + $dy}]]
  set layer_object [expr {$layer eq {} ? [$box getTechLayer] : [$tech findLayer $layer]}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer_object {*}$rect
  $bpin setPlacementStatus FIRM
}
write_db $::env(BAD_ODB)
