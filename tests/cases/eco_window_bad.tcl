# An ECO result with a changed net shorted to its neighbour, which the rule
# check of check_eco.tcl after the ECO must report
# rules: FLW-1004 FLW-1007

read_db $::env(ECO_ODB_GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. .. flow scripts eco_windows.tcl]

# The area that the check covered before the ECO, and the changed nets
set file [open $::env(ECO_CHECK)]
set margin [expr {round([gets $file] * $dbu)}]
set checked [gets $file]
set changed [gets $file]
close $file
eco_bins_reset [expr {2 * $dbu}]
eco_bins_fill $checked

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

# The middle um of a segment, or all of a shorter one
proc middle {segment} {
  global dbu
  lassign $segment layer x1 y1 x2 y2
  if {$x2 - $x1 >= $y2 - $y1} {
    set cut [expr {max(0, ($x2 - $x1 - $dbu) / 2)}]
    return [list $layer [expr {$x1 + $cut}] $y1 [expr {$x2 - $cut}] $y2]
  }
  set cut [expr {max(0, ($y2 - $y1 - $dbu) / 2)}]
  list $layer $x1 [expr {$y1 + $cut}] $x2 [expr {$y2 - $cut}]
}

# The middle of an M2 or M3 segment of an unchanged net within the margin of
# a changed net's segment, to be copied into the changed net. The copy, with
# the margin around it, must lie in the checked area, so that the check after
# the ECO compares it with the check before.
proc neighbour_segment {net} {
  global block changed margin
  set near {}
  foreach segment [segments $net] {
    lassign $segment layer x1 y1 x2 y2
    lappend near [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  foreach other [$block getNets] {
    if {[$other isSpecial] || [$other getWire] eq "NULL" || [$other getName] in $changed} {
      continue
    }
    foreach segment [segments $other] {
      lassign $segment layer x1 y1 x2 y2
      if {[$layer getName] ni {M2 M3} || ![eco_touches $near $x1 $y1 $x2 $y2]} {
        continue
      }
      set piece [middle $segment]
      lassign $piece layer x1 y1 x2 y2
      if {[eco_bins_inside [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]} {
        return [list $other $piece]
      }
    }
  }
  return {}
}
set victim ""
foreach name $changed {
  set eco [$block findNet $name]
  if {$eco eq "NULL" || [$eco getWire] eq "NULL"} {
    continue
  }
  lassign [neighbour_segment $eco] victim segment
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  error "No changed net with an unchanged neighbour on M2 or M3 in the checked area."
}
add_path $eco $segment
lassign $segment layer x1 y1 x2 y2
puts "shorted [$eco getName] to [$victim getName] on [$layer getName]\
  at ([expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]) ([expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]) um"

write_db $::env(ECO_ODB_BAD)
