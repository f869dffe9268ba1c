# Pin placement: stream inputs west, stream outputs east, clock, reset and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set pin_pitch 0.96
set side_layer M4
set south_layer M5

# Pin centres on M4 tracks on the side edges and on M5 tracks on the south
# edge, which share the same offset and pitch
proc on_track {value} {
  return [expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}]
}

proc port_names {pattern direction} {
  set names {}
  foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# West and east pins sit in one group about the middle of the lower 85% of
# their edge, so that they keep their place when a north strip is removed.
proc place_side {names x layer die_height pin_pitch} {
  set first [expr {0.425 * $die_height - ([llength $names] - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set y [on_track [expr {$first + $index * $pin_pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

set west [port_names in_* input]
set east [port_names out_* output]
place_side $west 0 $side_layer $die_height $pin_pitch
place_side $east $die_width $side_layer $die_height $pin_pitch

# South edge: the stretches that no macro stands on, with room for a pin's
# wire beside each macro. The channels between macros are left to the
# macro pins' own wiring.
set clearance 2.0
set narrowest 12.0
proc cut {spans lx ux} {
  set remaining {}
  foreach span $spans {
    lassign $span start end
    if {$ux <= $start || $lx >= $end} {
      lappend remaining $span
      continue
    }
    if {$lx > $start} { lappend remaining [list $start $lx] }
    if {$ux < $end} { lappend remaining [list $ux $end] }
  }
  return $remaining
}
set free [list [list $clearance [expr {$die_width - $clearance}]]]
foreach inst [find_macros] {
  set box [$inst getBBox]
  set free [cut $free [expr {double([$box xMin]) / $dbu - $clearance}] \
    [expr {double([$box xMax]) / $dbu + $clearance}]]
}
set free [lsort -real -index 0 [lmap span $free {
  if {[lindex $span 1] - [lindex $span 0] < $narrowest} continue
  set span
}]]

# Clock, reset and scan enable together at the free point nearest the middle
set control [list rst_n clk scan_en]
set control_width [expr {[llength $control] * $pin_pitch}]
set middle [expr {$die_width / 2}]
set control_x {}
foreach span $free {
  lassign $span start end
  set x [expr {min(max($middle, $start + $control_width), $end - $control_width)}]
  if {$control_x eq {} || abs($x - $middle) < abs($control_x - $middle)} {
    set control_x $x
  }
}
set free [cut $free [expr {$control_x - $control_width}] [expr {$control_x + $control_width}]]

# A distance along the free stretches, as an x coordinate
proc free_x {distance free} {
  foreach span $free {
    lassign $span start end
    if {$distance <= $end - $start} {
      return [expr {$start + $distance}]
    }
    set distance [expr {$distance - ($end - $start)}]
  }
  return [lindex $free end 1]
}
set free_length 0.0
foreach span $free {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}

# Scan pairs spread evenly along the rest, in chain order from the west, so
# that each chain can take the registers above its own pins
set chains [llength [port_names scan_in* input]]
set south [list $control_x $control]
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [free_x [expr {($chain + 0.5) * $free_length / $chains}] $free]
  lappend south $x [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
foreach {centre names} $south {
  set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$first + $index * $pin_pitch}]]
    place_pin -pin_name $name -layer $south_layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
}

# Every port must belong to one of the groups above
set placed [concat $west $east]
foreach {distance names} $south {
  lappend placed {*}$names
}
foreach port [get_ports *] {
  if {[get_name $port] ni $placed} {
    utl::error FLW 930 "Port [get_name $port] has no place on the edges."
  }
}
