# Windows of the routed-database ECO: boxes in database units as
# {xMin yMin xMax yMax}. route_eco.tcl, merge_eco.tcl and check_window.tcl
# share them through 5_eco_window.txt, whose first line lists the boxes and
# whose second names the changed nets.

# Boxes that overlap or touch become one box, until none do
proc eco_merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set placed 0
      for {set index 0} {$index < [llength $out]} {incr index} {
        lassign [lindex $out $index] u1 v1 u2 v2
        if {$x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2} {
          lset out $index [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
            [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# Whether the rectangle x1 y1 x2 y2 touches any of the boxes
proc eco_touches {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box u1 v1 u2 v2
    if {$x2 >= $u1 && $x1 <= $u2 && $y2 >= $v1 && $y1 <= $v2} {
      return 1
    }
  }
  return 0
}

# Whether the rectangle lies wholly inside one of the boxes
proc eco_inside {boxes x1 y1 x2 y2} {
  foreach box $boxes {
    lassign $box u1 v1 u2 v2
    if {$x1 >= $u1 && $x2 <= $u2 && $y1 >= $v1 && $y2 <= $v2} {
      return 1
    }
  }
  return 0
}

# Total area of boxes that do not overlap
proc eco_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

# Boxes in um for a log line
proc eco_boxes_um {boxes dbu} {
  join [lmap box $boxes {
    lassign $box x1 y1 x2 y2
    format "(%.1f %.1f) (%.1f %.1f)" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]
  }] ", "
}
