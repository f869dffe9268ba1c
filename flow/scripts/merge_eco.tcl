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
# reaches beyond the windows. Where its shapes differ from the routed block's
# outside the windows, they were routed past cells and nets that the windows
# left out, so the rule check after the merge covers those shapes too (a box
# 1 um around each), not the whole extent of the net: the clock root's would
# be the whole die, whose check took 41 GB.
proc wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set layer [expr {[$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName]}]
      lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set halo [expr {[$block getDbUnitsPerMicron]}]
set merged {}
set beyond {}
set extra {}
foreach source [$window_block getNets] {
  if {[$source isSpecial] || [$source getWire] eq "NULL"} {
    continue
  }
  set net [$block findNet [$source getName]]
  if {[wire_data [$source getWire]] eq [wire_data [$net getWire]]} {
    continue
  }
  set old [dict create]
  foreach shape [wire_shapes [$net getWire]] {
    dict set old $shape 1
  }
  set new [dict create]
  foreach shape [wire_shapes [$source getWire]] {
    dict set new $shape 1
  }
  set differ {}
  foreach shape [dict keys $new] {
    if {![dict exists $old $shape]} {
      lappend differ $shape
    }
  }
  foreach shape [dict keys $old] {
    if {![dict exists $new $shape]} {
      lappend differ $shape
    }
  }
  set outside 0
  foreach shape $differ {
    lassign $shape layer x1 y1 x2 y2
    if {![eco_bins_inside $x1 $y1 $x2 $y2]} {
      set outside 1
      lappend extra [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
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
  utl::info FLW 1001 "[llength $beyond] of them changed beyond the windows, where the rule check covers\
    their [llength $extra] changed shapes too: [join $beyond {, }]."
}
eco_bins_mark $extra
set boxes [eco_bins_rects]
set file [open $::env(RESULTS_DIR)/5_eco_window.txt w]
puts $file $boxes
puts $file $changed
close $file

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb
