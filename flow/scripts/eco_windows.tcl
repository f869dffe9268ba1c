# Windows of the routed-database ECO. The area around the changed nets is
# marked on a grid of square bins; a box (database units, {xMin yMin xMax
# yMax}) is near the windows when it touches a marked bin. route_eco.tcl,
# merge_eco.tcl and check_window.tcl share the marked area through
# 5_eco_window.txt, whose first line lists it as rectangles and whose second
# names the changed nets.

namespace eval eco {
  variable bin 0
  variable marked
  array set marked {}
}

proc eco_bins_reset {bin} {
  set eco::bin $bin
  array unset eco::marked
  array set eco::marked {}
}

proc eco_bin_range {x1 y1 x2 y2} {
  set bin $eco::bin
  list [expr {$x1 / $bin}] [expr {$y1 / $bin}] [expr {$x2 / $bin}] [expr {$y2 / $bin}]
}

# Marks every bin that a box touches
proc eco_bins_mark {boxes} {
  foreach box $boxes {
    lassign [eco_bin_range {*}$box] i1 j1 i2 j2
    for {set i $i1} {$i <= $i2} {incr i} {
      for {set j $j1} {$j <= $j2} {incr j} {
        set eco::marked($i,$j) 1
      }
    }
  }
}

# Whether a box touches a marked bin
proc eco_bins_touch {x1 y1 x2 y2} {
  lassign [eco_bin_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      if {[info exists eco::marked($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

# Whether every bin that a box touches is marked
proc eco_bins_inside {x1 y1 x2 y2} {
  lassign [eco_bin_range $x1 $y1 $x2 $y2] i1 j1 i2 j2
  for {set i $i1} {$i <= $i2} {incr i} {
    for {set j $j1} {$j <= $j2} {incr j} {
      if {![info exists eco::marked($i,$j)]} {
        return 0
      }
    }
  }
  return 1
}

proc eco_bins_area {} {
  expr {double([array size eco::marked]) * $eco::bin * $eco::bin}
}

# The marked bins as rectangles: runs along each row of bins, and runs of
# equal width in neighbouring rows joined
proc eco_bins_rects {} {
  set bin $eco::bin
  set rows [dict create]
  foreach key [array names eco::marked] {
    lassign [split $key ,] i j
    dict lappend rows $j $i
  }
  set open [dict create]
  set rects {}
  foreach j [lsort -integer [dict keys $rows]] {
    set runs {}
    set start ""
    foreach i [lsort -integer [dict get $rows $j]] {
      if {$start eq ""} {
        set start $i
      } elseif {$i != $last + 1} {
        lappend runs [list $start $last]
        set start $i
      }
      set last $i
    }
    lappend runs [list $start $last]
    set next [dict create]
    foreach run $runs {
      if {[dict exists $open $run] && [lindex [dict get $open $run] 1] == $j - 1} {
        dict set next $run [list [lindex [dict get $open $run] 0] $j]
        dict unset open $run
      } else {
        dict set next $run [list $j $j]
      }
    }
    dict for {run rows_span} $open {
      lappend rects [list {*}$run {*}$rows_span]
    }
    set open $next
  }
  dict for {run rows_span} $open {
    lappend rects [list {*}$run {*}$rows_span]
  }
  lmap rect $rects {
    lassign $rect i1 i2 j1 j2
    list [expr {$i1 * $bin}] [expr {$j1 * $bin}] [expr {($i2 + 1) * $bin}] [expr {($j2 + 1) * $bin}]
  }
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

# Area of boxes, overlaps counted twice
proc eco_area {boxes} {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  return $area
}

# The bounding box of boxes
proc eco_bounds {boxes} {
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}

# Boxes for the rule check: neighbouring rectangles share a box as long as
# the box is at most half again the area that they cover. A check takes
# about 22 ms per square um of box on the full-size block, and one over the
# whole die took 41 GB.
proc eco_check_boxes {rects} {
  set clusters {}
  foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
    lassign $rect x1 y1 x2 y2
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set best -1
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] u1 v1 u2 v2 covered
      set merged [expr {double(max($x2, $u2) - min($x1, $u1)) * (max($y2, $v2) - min($y1, $v1))}]
      set waste [expr {$merged - $covered - $area}]
      if {$merged <= 1.5 * ($covered + $area) && ($best < 0 || $waste < $least)} {
        set best $index
        set least $waste
      }
    }
    if {$best < 0} {
      lappend clusters [list $x1 $y1 $x2 $y2 $area]
    } else {
      lassign [lindex $clusters $best] u1 v1 u2 v2 covered
      lset clusters $best [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] \
        [expr {max($x2, $u2)}] [expr {max($y2, $v2)}] [expr {$covered + $area}]]
    }
  }
  lmap cluster $clusters {lrange $cluster 0 3}
}
