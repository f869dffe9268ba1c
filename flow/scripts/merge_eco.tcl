# ECO on the routed database: the wires routed in route_eco.tcl's window go
# back into the edited block, then fill

set list [open $::env(RESULTS_DIR)/$::env(ECO_NETS)]
set names [split [string trim [read $list]] \n]
close $list
if {[llength $names] == 0} {
  exit 0
}

read_db $::env(RESULTS_DIR)/5_eco_edit.odb
set block [ord::get_db_block]
set window_db [odb::dbDatabase_create]
odb::read_db $window_db $::env(RESULTS_DIR)/5_eco_window.odb
set window_block [[$window_db getChip] getBlock]

proc wire_data {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set file [open $::env(RESULTS_DIR)/5_eco_window.txt]
lassign [gets $file] xmin ymin xmax ymax
set changed [gets $file]
close $file
proc inside_window {net} {
  global xmin ymin xmax ymax
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box xMin] < $xmin || [$box yMin] < $ymin || [$box xMax] > $xmax || [$box yMax] > $ymax} {
      return 0
    }
  }
  return 1
}

# The window holds only part of a net that reaches beyond it, so such a
# net's new wires may cross cells and wires that were left out. They are
# not taken, and the check against the block below tells whether the
# changed nets still clear them.
set merged {}
set refused {}
foreach source [$window_block getNets] {
  if {[$source isSpecial] || [$source getWire] eq "NULL"} {
    continue
  }
  set net [$block findNet [$source getName]]
  if {[wire_data [$source getWire]] eq [wire_data [$net getWire]]} {
    continue
  }
  if {[$net getName] ni $changed && ![inside_window $net]} {
    lappend refused [$net getName]
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append [$source getWire]
  lappend merged [$net getName]
}
utl::info FLW 1000 "Wires of [llength $merged] nets taken from the routing window: [join $merged {, }]."
if {[llength $refused]} {
  utl::warn FLW 1001 "Nets changed in the routing window but reaching beyond it, kept as they were:\
    [join $refused {, }]."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb
