# Router rule check over the ECO's routing window, in the whole block

# route_eco.tcl leaves a window only when it changed the block
if {![file exists $::env(RESULTS_DIR)/5_eco_window.txt]} {
  exit 0
}

read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
source [file join [file dirname [info script]] route_layers.tcl]
set file [open $::env(RESULTS_DIR)/5_eco_window.txt]
set boxes [gets $file]
close $file
source [file join [file dirname [info script]] eco_windows.tcl]

# The check runs box by box over the windows' rectangles, and the markers
# that touch a rectangle count, each once
set report $::env(REPORTS_DIR)/$::env(ECO_DRC)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set checks [eco_check_boxes $boxes]
set core [[ord::get_db_block] getCoreArea]
set share [expr {100.0 * [eco_area $checks] / ([$core dx] * double([$core dy]))}]
utl::info FLW 1015 "Rule check over [llength $checks] boxes, [format %.1f $share]% of the core."
if {$share > 50} {
  utl::error FLW 1016 "The rule check's boxes cover more than half of the core."
}
set seen [dict create]
set dropped 0
set out [open $report w]
foreach check $checks {
  set part $report.part
  file delete -force $part
  drt::check_drc -box $check -output_file $part
  if {![file exists $part]} {
    continue
  }
  set file [open $part]
  set lines [split [read $file] \n]
  close $file
  file delete $part
  set entry {}
  foreach line [concat $lines [list {violation type: end}]] {
    if {[string match "violation type:*" $line] && [llength $entry]} {
      set text [join $entry \n]
      if {![regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $text \
            -> x1 y1 x2 y2]} {
        utl::error FLW 1014 "Unread marker in $part: $text"
      }
      if {[dict exists $seen $text]} {
      } elseif {[eco_touches $boxes [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]} {
        dict set seen $text 1
        puts $out $text
      } else {
        incr dropped
      }
      set entry {}
    }
    if {[string trim $line] ne ""} {
      lappend entry $line
    }
  }
}
close $out
utl::info FLW 1009 "Router rules checked in [llength $checks] boxes over the windows' [llength $boxes]\
  rectangles: [dict size $seen] markers in the rectangles, $dropped beside them."

# Markers as {type sources box}
proc markers {report} {
  set file [open $report]
  set found {}
  foreach line [split [read $file] \n] {
    regexp {violation type: (.*)} $line -> type
    regexp {srcs: (.*)} $line -> sources
    if {[regexp {bbox = (.*)} $line -> bbox]} {
      lappend found [list $type $sources $bbox]
    }
  }
  close $file
  return $found
}

# The routed block has markers of its own once read back (a net's own
# spacing, end-of-line keep-outs), which its router cleared in its session,
# and so has the window route's block. A new marker counts against the ECO
# when one of its nets has other wires than in the routed block, or one of
# its cells is new, unless the window route's block has it too and its
# router did not leave it.
if {[info exists ::env(ECO_DRC_BEFORE)]} {
  set block [ord::get_db_block]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(RESULTS_DIR)/5_route.odb
  set routed_block [[$routed_db getChip] getBlock]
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
  proc changed_source {source} {
    global block routed_block
    lassign [split $source :] kind name
    if {$kind eq "inst"} {
      return [expr {[$routed_block findInst $name] eq "NULL"}]
    }
    if {$kind ne "net"} {
      return 0
    }
    set routed [$routed_block findNet $name]
    return [expr {$routed eq "NULL"
      || [wire_data [$routed getWire]] ne [wire_data [[$block findNet $name] getWire]]}]
  }

  set before [lmap marker [markers $::env(REPORTS_DIR)/$::env(ECO_DRC_BEFORE)] {lreplace $marker 1 1}]
  set left [lmap marker [markers $::env(REPORTS_DIR)/5_eco_drc.rpt] {lreplace $marker 1 1}]
  set routed {}
  foreach marker [markers $::env(REPORTS_DIR)/$::env(ECO_DRC_WINDOW)] {
    if {[lreplace $marker 1 1] ni $left} {
      lappend routed $marker
    }
  }
  set after [markers $report]
  set new {}
  set eco {}
  set own 0
  foreach marker $after {
    if {[lreplace $marker 1 1] in $before} {
      continue
    }
    lappend new $marker
    if {$marker in $routed} {
      incr own
      continue
    }
    foreach source [lindex $marker 1] {
      if {[changed_source $source]} {
        lappend eco $marker
        break
      }
    }
  }
  utl::info FLW 1002 "Router rule markers in the window: [llength $before] before the ECO,\
    [llength $after] after it, [llength $new] new, $own of them also in the window route's block,\
    [llength $eco] others on changed nets or new cells."
  foreach marker $new {
    set place [expr {$marker in $routed ? "also in the window route's block" : "new"}]
    utl::info FLW 1003 "Marker [lindex $marker 0] ([lindex $marker 1]) at [lindex $marker 2], $place."
  }

  # Every net with other wires than in the routed block must carry exactly
  # the wires of the window route, so that none is half old and half new
  set window_db [odb::dbDatabase_create]
  odb::read_db $window_db $::env(RESULTS_DIR)/5_eco_window.odb
  set window_block [[$window_db getChip] getBlock]
  set changed 0
  set mixed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set routed [$routed_block findNet [$net getName]]
    set wire [wire_data [$net getWire]]
    if {$routed ne "NULL" && [wire_data [$routed getWire]] eq $wire} {
      continue
    }
    incr changed
    set source [$window_block findNet [$net getName]]
    if {$source eq "NULL" || [$source isSpecial] || [wire_data [$source getWire]] ne $wire} {
      lappend mixed [$net getName]
    }
  }
  utl::info FLW 1005 "$changed nets with other wires than in the routed block,\
    [llength $mixed] of them not as the window route left them."

  if {[llength $mixed]} {
    utl::warn FLW 1006 "Nets changed outside the window route: [join $mixed {, }]."
  }
  if {[llength $eco]} {
    utl::warn FLW 1004 "[llength $eco] router rule markers on the ECO's nets or cells, see $report."
  }
  if {[llength $mixed] || [llength $eco]} {
    utl::error FLW 1007 "The ECO's wires fail the window check."
  }
}
