# ECO on the routed database, at the start of the final stage (the hook after
# its fill step, which has loaded 5_route.odb)
#
# Global route's parasitics miss part of the resistance that detailed routing
# adds. In the routed full-size design, one scan-enable net of 74 loads reached
# 325 ps of slew at its far pins at SS, against the 320 ps limit. This step
# extracts the routed wires and, for every net with a pin over the slew or
# capacitance limit, splits the net's loads into two halves by location, each
# behind a new buffer at its half's centre. The new buffers are legalized, the
# changed nets are routed again, the fillers go back, and the limits are checked
# on a new extraction. With no pin over a limit, the routed database is kept.

set eco_buffer BUFx6f_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $::env(RESULTS_DIR)/6_eco.spef

define_process_corner -ext_model_index 0 X
proc eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Nets (timing objects) with a pin over the slew or capacitance limit, by the
# routed wires
proc eco_violating_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  set names {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 990 "ECO: cannot find pin $name of a limit violation."
    }
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $names [get_full_name $net]] < 0} {
      lappend names [get_full_name $net]
      lappend nets $net
    }
  }
  return $nets
}

proc pin_centre {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set_propagated_clock [all_clocks]
eco_extract $spef
set nets [eco_violating_nets]
if {[llength $nets] == 0} {
  utl::info FLW 991 "ECO: no pin over the slew or capacitance limit; the routed database is kept."
  return
}
utl::info FLW 992 "ECO: [llength $nets] nets with pins over the slew or capacitance limit:\
  [join [lmap net $nets {get_full_name $net}] {, }]."
set db_nets [lmap net $nets {sta::sta_to_db_net $net}]

# Places before the change, to find the cells that legalization moves. Global
# route starts incrementally before the edits, as the router's ECO flow asks.
remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set index 0
foreach net $nets {
  set loads [lmap pin [get_pins -of_objects $net -filter "direction==input"] {
    list $pin {*}[pin_centre $pin]
  }]
  if {[llength $loads] < 2} {
    utl::warn FLW 993 "ECO: net [get_full_name $net] has [llength $loads] loads and is not split."
    continue
  }
  # Halves along the longer side of the loads' box
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $eco_buffer -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name eco_split_${index} -net_name eco_split_net_${index}
    incr index
  }
  utl::info FLW 994 "ECO: net [get_full_name $net] split into halves of\
    $half and [expr {[llength $loads] - $half}] loads."
}

detailed_placement

# Nets of new or moved cells lose their wires and are routed again
set dirty {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $dirty $net] < 0} {
      lappend dirty $net
    }
  }
}
foreach net $db_nets {
  if {[lsearch -exact $dirty $net] < 0} {
    lappend dirty $net
  }
}
foreach net $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 995 "ECO: $index buffers added, [llength $dirty] nets to route again."

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

eco_extract $spef
set left [eco_violating_nets]
utl::info FLW 996 "ECO: after the change, [llength $left] nets with pins over a limit."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
