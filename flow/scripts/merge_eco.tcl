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

source [file join [file dirname [info script]] eco_windows.tcl]
set file [open $::env(RESULTS_DIR)/5_eco_window.txt]
set windows [gets $file]
set changed [gets $file]
close $file
set boxes $windows
eco_bins_reset [expr {2 * [$block getDbUnitsPerMicron]}]
eco_bins_mark $windows

# Every net that the window route changed is taken whole, also one that
# reaches beyond the windows. Its wires out there were routed past cells and
# nets that the windows left out, so the rule check after the merge covers
# the windows and a box around each such net.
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
  set xmin ""
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![eco_bins_inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set outside 1
      }
      if {$xmin eq ""} {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] xmin ymin xmax ymax
      }
      set xmin [expr {min($xmin, [$shape xMin])}]
      set ymin [expr {min($ymin, [$shape yMin])}]
      set xmax [expr {max($xmax, [$shape xMax])}]
      set ymax [expr {max($ymax, [$shape yMax])}]
    }
  }
  if {$outside} {
    lappend beyond [$net getName]
    lappend boxes [list $xmin $ymin $xmax $ymax]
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
  utl::info FLW 1001 "[llength $beyond] of them reach beyond the windows, and the rule check covers\
    their whole extent too: [join $beyond {, }]."
}
set file [open $::env(RESULTS_DIR)/5_eco_window.txt w]
puts $file $boxes
puts $file $changed
close $file

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb
