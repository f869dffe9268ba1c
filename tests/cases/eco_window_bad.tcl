# An ECO result with a changed net shorted to its neighbour in the window and
# a net across the edge of the first window given one more path, which the after-check of
# check_window.tcl must both report
# rules: FLW-1004 FLW-1006 FLW-1007

read_db $::env(ECO_ODB_GOOD)
set block [ord::get_db_block]
set file [open $::env(ECO_WINDOW)]
lassign [lindex [gets $file] 0] xmin ymin xmax ymax
set changed [gets $file]
close $file

# Wire segments of a net as {layer xMin yMin xMax yMax}
proc segments {net} {
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $found
}

# A path on one layer along the middle of a segment
proc add_path {net segment} {
  lassign $segment layer x1 y1 x2 y2
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  if {$x2 - $x1 >= $y2 - $y1} {
    set y [expr {($y1 + $y2) / 2}]
    set half [expr {($y2 - $y1) / 2}]
    $encoder addPoint [expr {$x1 + $half}] $y
    $encoder addPoint [expr {$x2 - $half}] $y
  } else {
    set x [expr {($x1 + $x2) / 2}]
    set half [expr {($x2 - $x1) / 2}]
    $encoder addPoint $x [expr {$y1 + $half}]
    $encoder addPoint $x [expr {$y2 - $half}]
  }
  $encoder end
}

proc inside {segment} {
  global xmin ymin xmax ymax
  lassign $segment layer x1 y1 x2 y2
  expr {$x1 >= $xmin && $y1 >= $ymin && $x2 <= $xmax && $y2 <= $ymax}
}

# One M2 or M3 segment of another net in the window, copied into the first
# changed net, and one segment of a net that also runs outside the window,
# repeated in its own wire
set eco [$block findNet [lindex $changed 0]]
set victim ""
set crossing ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $changed} {
    continue
  }
  set own [segments $net]
  set inner {}
  foreach segment $own {
    if {[inside $segment]} {
      lappend inner $segment
    }
  }
  if {[llength $inner] == 0} {
    continue
  }
  if {$victim eq "" && [[lindex $inner 0 0] getName] in {M2 M3}} {
    set victim $net
    add_path $eco [lindex $inner 0]
  } elseif {$crossing eq "" && [llength $inner] < [llength $own]} {
    set crossing $net
    add_path $net [lindex $inner 0]
  }
  if {$victim ne "" && $crossing ne ""} {
    break
  }
}
if {$victim eq "" || $crossing eq ""} {
  error "No net to short or to extend in the window."
}
puts "shorted [$eco getName] to [$victim getName], extended [$crossing getName]"

write_db $::env(ECO_ODB_BAD)
