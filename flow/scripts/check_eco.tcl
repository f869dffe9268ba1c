# Router rule check of the ECO's changes, box by box in the whole block:
# 5_route.odb before the ECO, or its result after it (with ECO_DRC_BEFORE)

set routed_list $::env(RESULTS_DIR)/5_eco_routed.txt
set check_list $::env(RESULTS_DIR)/5_eco_check.txt
set before_check [expr {![info exists ::env(ECO_DRC_BEFORE)]}]
if {$before_check} {
  file delete -force $check_list
}

# route_eco.tcl lists the nets that it routed again only when it routed
if {![file exists $routed_list]} {
  utl::info FLW 1012 "No net was routed again, so there is nothing to check."
  exit 0
}

# The checked block is loaded for the router's check, the other one beside it
set routed_odb $::env(RESULTS_DIR)/5_route.odb
set result_odb $::env(RESULTS_DIR)/$::env(ECO_RESULT)
read_db [expr {$before_check ? $routed_odb : $result_odb}]
set block [ord::get_db_block]
set other_db [odb::dbDatabase_create]
odb::read_db $other_db [expr {$before_check ? $result_odb : $routed_odb}]
set other_block [[$other_db getChip] getBlock]
if {$before_check} {
  set routed_block $block
  set result_block $other_block
} else {
  set routed_block $other_block
  set result_block $block
}
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] eco_windows.tcl]
set dbu [$block getDbUnitsPerMicron]

# A wire's encoding, to find the nets that differ at all
proc wire_data {wire} {
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# A wire's segments, vias and patches as {kind name x1 y1 x2 y2 extensions}.
# A patch's size cannot be read in Tcl, so it stands at its point.
proc wire_shapes {wire} {
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  for {set code [$decoder next]} {$code != $odb::dbWireDecoder_END_DECODE} {set code [$decoder next]} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
          $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code == $odb::dbWireDecoder_POINT || $code == $odb::dbWireDecoder_POINT_EXT} {
      if {$code == $odb::dbWireDecoder_POINT} {
        set point [concat [$decoder getPoint] 0]
      } else {
        set point [$decoder getPoint_ext]
      }
      if {[llength $last] && [lrange $point 0 1] ne [lrange $last 0 1]} {
        lassign [lsort -integer -index 0 [lsort -integer -index 1 [list $last $point]]] from to
        lappend shapes [list wire $layer {*}[lrange $from 0 1] {*}[lrange $to 0 1] \
          [list [lindex $from 2] [lindex $to 2]]]
      }
      set last $point
    } elseif {$code == $odb::dbWireDecoder_VIA || $code == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign $last x y
      lappend shapes [list via [$via getName] $x $y $x $y {}]
      set layer [[$decoder getLayer] getName]
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      lassign $last x y
      lappend shapes [list patch $layer $x $y $x $y {}]
    }
  }
  return $shapes
}

# Shapes of two wires that only one of them has
proc shape_changes {old_wire new_wire} {
  set old [dict create]
  foreach shape [wire_shapes $old_wire] {
    dict set old $shape 1
  }
  set new [dict create]
  foreach shape [wire_shapes $new_wire] {
    dict set new $shape 1
  }
  set changes {}
  foreach shape [dict keys $new] {
    if {![dict exists $old $shape]} {
      lappend changes $shape
    }
  }
  foreach shape [dict keys $old] {
    if {![dict exists $new $shape]} {
      lappend changes $shape
    }
  }
  return $changes
}

# The margin in um around each change. After the ECO it comes with the
# rectangles that were checked before it.
if {$before_check} {
  set margin_um $::env(ECO_WINDOW_MARGIN)
} else {
  set file [open $check_list]
  set margin_um [gets $file]
  set checked [gets $file]
  close $file
  if {[catch {llength $checked} count] || $count == 0
      || [llength [lsearch -all -not -regexp $checked {^-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+$}]]} {
    utl::error FLW 1014 "$check_list holds no rectangles that were checked before the ECO."
  }
}
if {![string is double -strict $margin_um] || $margin_um <= 0} {
  utl::error FLW 1014 "The margin around the changes is not a positive number: '$margin_um'."
}
set margin [expr {round($margin_um * $dbu)}]
proc grown {x1 y1 x2 y2} {
  global margin
  list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# Nets with other shapes than in 5_route.odb, the nets that route_eco.tcl
# routed again and new and removed nets included, and each shape that
# differs, grown by the margin, as {owner box}. A net whose encoding differs
# with the same shapes does not count.
set file [open $routed_list]
set rerouted [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set rerouted $name 1
}
close $file
set changed_nets [dict create]
set grown_boxes {}
set encoded 0
foreach net [$result_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set routed [$routed_block findNet $name]
  set routed_wire [expr {$routed eq "NULL" ? "NULL" : [$routed getWire]}]
  if {$routed ne "NULL" && ![dict exists $rerouted $name]
      && [wire_data $routed_wire] eq [wire_data [$net getWire]]} {
    continue
  }
  set changes [shape_changes $routed_wire [$net getWire]]
  if {[llength $changes] == 0 && $routed ne "NULL" && ![dict exists $rerouted $name]} {
    incr encoded
    continue
  }
  dict set changed_nets $name 1
  foreach shape $changes {
    lappend grown_boxes [list "net $name" [grown {*}[lrange $shape 2 5]]]
  }
}
foreach net [$routed_block getNets] {
  if {![$net isSpecial] && [$result_block findNet [$net getName]] eq "NULL"} {
    dict set changed_nets [$net getName] 1
    foreach shape [wire_shapes [$net getWire]] {
      lappend grown_boxes [list "net [$net getName]" [grown {*}[lrange $shape 2 5]]]
    }
  }
}

# Cells that are new, removed, moved or of another master. Filler is placed
# afresh after every route and is left out.
proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc cell_box {inst} {
  set box [$inst getBBox]
  grown [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set changed_cells [dict create]
foreach inst [$result_block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set routed [$routed_block findInst [$inst getName]]
  if {$routed ne "NULL" && [cell_place $routed] eq [cell_place $inst]} {
    continue
  }
  dict set changed_cells [$inst getName] 1
  lappend grown_boxes [list "cell [$inst getName]" [cell_box $inst]]
  if {$routed ne "NULL"} {
    lappend grown_boxes [list "cell [$inst getName]" [cell_box $routed]]
  }
}
foreach inst [$routed_block getInsts] {
  if {![[$inst getMaster] isFiller] && [$result_block findInst [$inst getName]] eq "NULL"} {
    dict set changed_cells [$inst getName] 1
    lappend grown_boxes [list "cell [$inst getName]" [cell_box $inst]]
  }
}
utl::info FLW 1005 "[dict size $changed_nets] nets with other wires than in the routed block\
  ($encoded more with only another encoding) and [dict size $changed_cells] new, removed, moved or resized cells."

# The check covers every shape and cell that differs, with the margin around
# it. Before the ECO the boxes are made here, and after it each change must
# lie in the boxes that were checked before, or the two checks are not alike.
set bin [expr {2 * $dbu}]
if {$before_check} {
  if {[llength $grown_boxes] == 0} {
    utl::error FLW 1018 "Nets were routed again, but no wire or cell differs from 5_route.odb."
  }
  eco_bins_reset $bin
  eco_bins_mark [lmap item $grown_boxes {lindex $item 1}]
  set checked [eco_bins_rects]
  set file [open $check_list w]
  puts $file $margin_um
  puts $file $checked
  puts $file [dict keys $changed_nets]
  puts $file [dict keys $changed_cells]
  close $file
} else {
  eco_bins_reset $bin
  eco_bins_fill $checked
  set beyond [dict create]
  foreach item $grown_boxes {
    lassign $item owner box
    if {![eco_bins_inside {*}$box]} {
      dict set beyond $owner 1
    }
  }
  if {[dict size $beyond]} {
    utl::error FLW 1024 "[dict size $beyond] nets or cells changed beyond the boxes checked\
      in 5_route.odb: [join [dict keys $beyond] {, }]."
  }
}

# A report that cannot be read in full stops the check. Each type of marker
# is cut at 10,000 in a report, so a type that reaches it is an error too.
proc read_report {path} {
  if {[catch {eco_read_markers $path} markers]} {
    utl::error FLW 1014 "Unread marker report: $markers"
  }
  set counts [dict create]
  foreach marker $markers {
    dict incr counts [lindex $marker 0]
  }
  dict for {type count} $counts {
    if {$count >= 10000} {
      utl::error FLW 1014 "$path holds $count markers of type $type, so it may be cut short."
    }
  }
  return $markers
}

# The check runs box by box over the rectangles, and the markers that touch
# a rectangle count, each once
set report $::env(REPORTS_DIR)/$::env(ECO_DRC)
set checks [eco_check_boxes $checked]
set core [$block getCoreArea]
set share [expr {100.0 * [eco_area $checks] / ([$core dx] * double([$core dy]))}]
utl::info FLW 1015 "Rule check over [llength $checks] boxes, [format %.1f $share]% of the core."
if {$share > 50} {
  utl::error FLW 1016 "The rule check's boxes cover more than half of the core."
}
set found [dict create]
set beside [dict create]
foreach check $checks {
  set part $report.part
  file delete -force $part
  drt::check_drc -box $check -output_file $part
  if {![file exists $part]} {
    utl::error FLW 1014 "The rule check wrote no report for the box $check."
  }
  foreach marker [read_report $part] {
    set text [lindex $marker end]
    lassign [lmap value [lrange $marker 3 6] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {[eco_touches $checked $x1 $y1 $x2 $y2]} {
      dict set found $text $marker
    } else {
      dict set beside $text 1
    }
  }
  file delete $part
}
set out [open $report w]
foreach text [dict keys $found] {
  puts $out $text
}
close $out
utl::info FLW 1009 "Router rules checked in [llength $checks] boxes over [llength $checked]\
  rectangles: [dict size $found] markers in the rectangles, [dict size $beside] beside them."
if {$before_check} {
  exit 0
}

# A marker counts against the ECO when one of its sources is a changed net
# or cell. A routed block read back shows markers that its router had
# cleared, so the check compares places with the check before the ECO, while
# the router's own final report counts in full.
proc changed_source {marker} {
  global changed_nets changed_cells
  foreach source [lindex $marker 1] {
    lassign $source kind name
    if {$kind eq "net" && [dict exists $changed_nets $name]} {
      return 1
    }
    if {$kind eq "iterm"} {
      set name [regsub {/[^/]*$} $name {}]
    }
    if {$kind in {inst iterm} && [dict exists $changed_cells $name]} {
      return 1
    }
  }
  return 0
}
proc describe {marker} {
  lassign $marker type sources layer x1 y1 x2 y2
  set names [lmap source $sources {join $source :}]
  return "$type ([join $names { }]) at ($x1 $y1) ($x2 $y2) on $layer"
}
set before_markers [read_report $::env(REPORTS_DIR)/$::env(ECO_DRC_BEFORE)]
set before [dict create]
foreach marker $before_markers {
  dict set before [eco_marker_place $marker] 1
}
set left [read_report $::env(REPORTS_DIR)/5_eco_drc.rpt]
set left_places [dict create]
foreach marker $left {
  dict set left_places [eco_marker_place $marker] 1
}

set new {}
set eco {}
foreach marker [dict values $found] {
  if {[dict exists $before [eco_marker_place $marker]]} {
    continue
  }
  lappend new $marker
  if {[changed_source $marker]} {
    lappend eco $marker
  }
}
utl::info FLW 1002 "Router rule markers in the boxes: [llength $before_markers] before the ECO,\
  [dict size $found] after it, [llength $new] new, [llength $eco] of them on changed nets or cells."
foreach marker $new {
  set notes [list new]
  if {$marker in $eco} {
    lappend notes "on a changed net or cell"
  }
  if {[dict exists $left_places [eco_marker_place $marker]]} {
    lappend notes "also in the router's report"
  }
  utl::info FLW 1003 "Marker [describe $marker], [join $notes {, }]."
}

set left_eco {}
foreach marker $left {
  if {[changed_source $marker]} {
    lappend left_eco $marker
  }
}
set level [expr {[llength $left_eco] ? "warn" : "info"}]
utl::$level FLW 1019 "The router left [llength $left] markers in the whole block,\
  [llength $left_eco] of them on changed nets or cells."
foreach marker $left_eco {
  utl::info FLW 1003 "Marker [describe $marker], left by the router."
}

if {[llength $eco]} {
  utl::warn FLW 1004 "[llength $eco] new router rule markers on the ECO's nets or cells, see $report."
}
if {[llength $eco] || [llength $left_eco]} {
  utl::error FLW 1007 "The ECO's wires fail the rule check."
}
