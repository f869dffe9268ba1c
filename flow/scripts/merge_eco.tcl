# ECO on the routed database: the wires routed in route_eco.tcl's window go
# back into the edited block, then fill

# route_eco.tcl leaves a window only when it changed the block
if {![file exists $::env(RESULTS_DIR)/5_eco_window.txt]} {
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

# Every net that the window route changed is taken whole, also one that
# reaches beyond the window. Its wires out there were routed past cells and
# nets that the window left out, so the rule check after the merge covers a
# box that holds every changed net.
set merged {}
set beyond {}
foreach source [$window_block getNets] {
  if {[$source isSpecial] || [$source getWire] eq "NULL"} {
    continue
  }
  set net [$block findNet [$source getName]]
  if {[wire_data [$source getWire]] eq [wire_data [$net getWire]]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$source getWire]
  set outside 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape xMin] < $xmin || [$shape yMin] < $ymin || [$shape xMax] > $xmax || [$shape yMax] > $ymax} {
        set outside 1
      }
      set xmin [expr {min($xmin, [$shape xMin])}]
      set ymin [expr {min($ymin, [$shape yMin])}]
      set xmax [expr {max($xmax, [$shape xMax])}]
      set ymax [expr {max($ymax, [$shape yMax])}]
    }
  }
  if {$outside} {
    lappend beyond [$net getName]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append [$source getWire]
  lappend merged [$net getName]
}
set shown [lrange $merged 0 11]
if {[llength $merged] > 12} {
  lappend shown ...
}
utl::info FLW 1000 "Wires of [llength $merged] nets taken from the routing window: [join $shown {, }]."
if {[llength $beyond]} {
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 1001 "[llength $beyond] of them reach beyond the window and are checked in\
    ([expr {$xmin / $dbu}] [expr {$ymin / $dbu}]) ([expr {$xmax / $dbu}] [expr {$ymax / $dbu}]) um:\
    [join $beyond {, }]."
}
set file [open $::env(RESULTS_DIR)/5_eco_window.txt w]
puts $file "$xmin $ymin $xmax $ymax"
puts $file $changed
close $file

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb
