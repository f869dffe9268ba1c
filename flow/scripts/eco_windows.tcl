# Check boxes of the routed-database ECO and the router's marker reports.
# The area around the shapes and cells that the ECO changed is marked on a
# grid of square bins (database units, boxes as {xMin yMin xMax yMax}).
# check_eco.tcl keeps the marked area in 5_eco_check.txt as rectangles.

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

# Marks the bins of rectangles from eco_bins_rects again. Their edges lie on
# bin edges, so the bins beyond the upper edges stay clear.
proc eco_bins_fill {rects} {
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    eco_bins_mark [list [list $x1 $y1 [expr {$x2 - 1}] [expr {$y2 - 1}]]]
  }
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

# Markers of a router report (detailed_route -output_drc, drt::check_drc) as
# {type sources layer x1 y1 x2 y2 text}, with sources as {kind name} pairs,
# the box in um and text the marker's own lines. A line or marker that does
# not follow the report's format is an error, so nothing is skipped unread.
proc eco_read_markers {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set markers {}
  set entry {}
  set number 0
  foreach line [concat $lines [list "violation type: end"]] {
    incr number
    set text [string trim $line]
    if {$text eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $text -> type]} {
      if {[llength $entry]} {
        if {![dict exists $entry layer]} {
          error "$path, marker ending before line $number has no bbox line"
        }
        lappend markers [list [dict get $entry type] [dict get $entry sources] [dict get $entry layer] \
          {*}[dict get $entry box] [join [dict get $entry lines] \n]]
      }
      set entry [dict create type $type lines [list $line]]
      continue
    }
    if {![llength $entry] || [dict exists $entry layer]} {
      error "$path, line $number is outside a marker: $line"
    }
    dict lappend entry lines $line
    if {[regexp {^srcs:(.*)$} $text -> list]} {
      if {[dict exists $entry sources]} {
        error "$path, line $number is a second srcs line: $line"
      }
      # Names are split at white space, not read as a Tcl list, since they
      # hold backslashes and brackets
      set sources {}
      foreach token [regexp -all -inline {\S+} $list] {
        if {$token eq "obstruction:"} {
          lappend sources [list obstruction ""]
        } elseif {[regexp {^(net|inst|iterm|bterm):(.+)$} $token -> kind name]} {
          lappend sources [list $kind $name]
        } else {
          error "$path, line $number has an unknown source $token: $line"
        }
      }
      dict set entry sources $sources
    } elseif {[regexp {^(comment|congestion information): } $text]} {
      continue
    } elseif {[regexp {^bbox = \(\s*(\S+),\s*(\S+)\s*\)\s*-\s*\(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)$} $text \
          -> x1 y1 x2 y2 layer]} {
      foreach value [list $x1 $y1 $x2 $y2] {
        if {![string is double -strict $value]} {
          error "$path, line $number has a coordinate that is not a number: $line"
        }
      }
      if {![dict exists $entry sources]} {
        error "$path, line $number comes before the marker's srcs line: $line"
      }
      dict set entry box [list $x1 $y1 $x2 $y2]
      dict set entry layer $layer
    } else {
      error "$path, line $number is not part of the report's format: $line"
    }
  }
  return $markers
}

# A marker's type, layer and box, without its sources. The same place is
# reported with other sources once a net's name or a cell changes.
proc eco_marker_place {marker} {
  lassign $marker type sources layer x1 y1 x2 y2
  list $type $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {format %.4f $value}]
}
