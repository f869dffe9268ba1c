# A globally placed design with an unfixed macro overlapping its neighbour and
# the M7 straps of VDD removed, which check_layout.tcl must both report
# rules: FLW-0960 FLW-0964 FLW-0965

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *transpose_1* [$inst getName]]} {
    lappend banks $inst
  }
}
set moved [lindex $banks 1]
$moved setPlacementStatus PLACED
lassign [[lindex $banks 0] getLocation] x y
$moved setLocation [expr {$x + 2000}] [expr {$y + 2000}]

set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed M7 shapes of VDD"

write_db $::env(BAD_ODB)
