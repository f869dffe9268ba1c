# ECO on the routed database: split the nets over a slew or capacitance limit,
# then route only the changed nets again

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Failing nets, from the extraction check
set list [open $::env(RESULTS_DIR)/$::env(ECO_NETS)]
set names [split [string trim [read $list]] \n]
close $list
if {[llength $names] == 0} {
  utl::info FLW 979 "No net over a limit: the routed database is kept."
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco.odb
  exit 0
}

remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Split each net's loads in two halves along the longer side of their box,
# each half behind a new buffer at its centre
set dbu [$block getDbUnitsPerMicron]
set changed {}
set buffers {}
foreach name $names {
  set net [$block findNet $name]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    utl::warn FLW 986 "Net $name has [llength $loads] loads and is not split."
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  lappend changed $net
  foreach group [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group] * $dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group] * $dbu)}]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) \
      -load_pins [lmap load $group {lindex $load 0}] -location [list $x $y] \
      -buffer_name eco_buffer -net_name eco_net]]
    lappend buffers $inst
    lappend changed [[$inst findITerm Y] getNet]
  }
  utl::info FLW 987 "Net $name split into $half and [llength $group] loads."
}

# Only the new buffers may move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 988 "[llength $buffers] buffers added, [llength $changed] nets to route:\
  [join [lmap net $changed {$net getName}] {, }]."
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_eco_edit.odb

# The changed nets are routed in a copy cut down to their surroundings, and
# merge_eco.tcl brings the new wires back. On the whole block, the router's
# first passes build every region with all its nets even when only a few are
# unrouted, which took as much memory as the original routing.
set margin [expr {5 * $dbu}]
set boxes {}
foreach net $changed {
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
}
set xmin [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}]
set ymin [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}]
set xmax [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}]
set ymax [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]
set file [open $::env(RESULTS_DIR)/5_eco_window.txt w]
puts $file "$xmin $ymin $xmax $ymax"
puts $file [lmap net $changed {$net getName}]
close $file
proc in_window {box} {
  global xmin ymin xmax ymax
  expr {[$box xMax] >= $xmin && [$box xMin] <= $xmax && [$box yMax] >= $ymin && [$box yMin] <= $ymax}
}

# Nets near the window stay whole, with all their cells, and the rest goes
set kept_insts [dict create]
set dropped_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set near [expr {$net in $changed}]
  foreach guide [$net getGuides] {
    if {$near} {
      break
    }
    set near [in_window [$guide getBox]]
  }
  foreach iterm [$net getITerms] {
    if {$near} {
      break
    }
    set near [in_window [[$iterm getInst] getBBox]]
  }
  if {$near} {
    foreach iterm [$net getITerms] {
      dict set kept_insts [$iterm getInst] 1
    }
  } else {
    lappend dropped_nets $net
  }
}
foreach net $dropped_nets {
  odb::dbNet_destroy $net
}
set dropped_insts 0
foreach inst [$block getInsts] {
  if {![dict exists $kept_insts $inst] && ![in_window [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr dropped_insts
  }
}
utl::info FLW 999 "Routing window ([expr {$xmin / $dbu}] [expr {$ymin / $dbu}])\
  ([expr {$xmax / $dbu}] [expr {$ymax / $dbu}]) um: [llength [$block getNets]] nets and\
  [llength [$block getInsts]] cells kept, [llength $dropped_nets] nets and $dropped_insts cells left out."

# Nets that reach beyond the window are held: each becomes obstructions in
# the shapes of its wires, and the net itself goes. Their wires outside the
# window run past cells and nets that were left out, so a change there could
# not be checked, and a net changed only inside would come back half old and
# half new. Held as special nets instead, they crashed the router on exit.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes {}
  set beyond 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape xMin] < $xmin || [$shape yMin] < $ymin || [$shape xMax] > $xmax || [$shape yMax] > $ymax} {
        set beyond 1
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend shapes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {!$beyond} {
    continue
  }

  # The path shapes leave out the router's patches. The decoder gives each
  # patch's layer and the point it hangs on, the raw opcodes its offsets.
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set anchors {}
  while {[set code [$decoder next]] != 12} {
    if {$code == 4 || $code == 5} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$code == 8} {
      lappend anchors [list [$decoder getLayer] {*}$point]
    }
  }
  set index 0
  for {set opcode 0} {$opcode < [$wire length]} {incr opcode} {
    if {([$wire getOpcode $opcode] & 31) != 14} {
      continue
    }
    lassign [lindex $anchors $index] layer x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$opcode + $offset}]}] dx1 dy1 dx2 dy2
    lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    incr index
  }
  if {$index != [llength $anchors]} {
    utl::error FLW 991 "Net [$net getName]: [llength $anchors] patches decoded, $index encoded."
  }
  odb::dbNet_destroy $net
  foreach shape $shapes {
    odb::dbObstruction_create $block {*}$shape
  }
  incr held
}
utl::info FLW 990 "$held nets reaching beyond the window held as fixed shapes."

# A pin that loses its access points stops the router (DRT-1231), also on nets
# that were not changed. Their wires go too, and the route starts again.
# The passes are capped because markers that the held nets already had in the
# routed block cannot be cleared, and each pass over them took 3 minutes. The
# window check in the whole block decides.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach {line name} $pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 992 "No access to pin $name, whose net reaches beyond the window and is held."
    }
    utl::warn FLW 989 "No access to pin $name: net [$net getName] is routed again."
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
write_db $::env(RESULTS_DIR)/5_eco_window.odb
