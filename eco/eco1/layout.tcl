# ECO 1 on the routed final database of an outline (5_route.odb in RESULTS_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set flow_scripts [file normalize [file join [file dirname [info script]] ../../flow/scripts]]
source $::env(LAYER_PARASITICS_FILE)
source $flow_scripts/clock_rc.tcl
package require json
package require json::write
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# A routed list left by an earlier run would send check_eco.tcl to check it
file delete -force $::env(RESULTS_DIR)/5_eco_routed.txt $::env(RESULTS_DIR)/5_eco_check.txt

proc read_json {path} {
  set file [open $path]
  set data [json::json2dict [read $file]]
  close $file
  return $data
}
set patch [read_json $::env(ECO1_PATCH)]
set insertion_points [read_json $::env(ECO1_SCAN_POINTS)]
set chains [dict get [read_json $::env(ECO1_CHAINS)] chains]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1100 "No instance $name in the database."
  }
  return $inst
}

proc find_iterm {text} {
  set split [string last / $text]
  set inst [find_inst [string range $text 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $text [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 1100 "No pin $text in the database."
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The net that a net was buffered from, and its driver pin or port. The flow's
# repair and hold buffers sit between synthesis's nets and many of their loads.
proc source_of {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list $net [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $net ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $net "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Start cells, filler aside
set start [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Global route follows every edit from here on, for the route at the end
remove_fillers
source $flow_scripts/route_layers.tcl
global_route -start_incremental
set added {}
set removed {}
set changed_names [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::changed_names [$net getName] 1
  }
}

# Nets of the patch: new ones by name, existing ones at their driver pin
foreach entry [dict get $patch nets] {
  set name [dict get $entry name]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1101 "New net $name is already in the database."
  }
  odb::dbNet_create $block $name
}
proc patch_net {reference} {
  set block [ord::get_db_block]
  if {[dict exists $reference new]} {
    set net [$block findNet [dict get $reference new]]
    if {$net eq "NULL"} {
      utl::error FLW 1101 "Net [dict get $reference new] is not among the patch's new nets."
    }
    return $net
  }
  set name [dict get $reference old]
  set driver [dict get $reference driver]
  if {[string match "port *" $driver]} {
    set net [[$block findBTerm [string range $driver 5 end]] getNet]
  } else {
    set net [[find_iterm $driver] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1102 "The driver $driver of $name drives no net."
  }
  if {[$net getName] ne $name} {
    utl::warn FLW 1103 "$name of the patch is [$net getName] at its driver $driver in the database."
  }
  return $net
}

# New registers, as the flow's scan flop of the same drive and flavour. The
# synthesized DFFHQN and the SDFH both have QN of D, so the patch's QN loads
# keep their polarity.
set registers {}
foreach entry [dict get $patch registers] {
  set name [dict get $entry name]
  set cell [dict get $entry cell]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
    utl::error FLW 1104 "$name is a $cell, which has no scan flop."
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {[$block findInst $name] ne "NULL" || $master eq "NULL"} {
    utl::error FLW 1104 "$name exists already, or SDFHx${drive}_ASAP7_75t_$flavour is not in the library."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $entry pins] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
  lappend registers $inst
}
foreach entry [dict get $patch cells] {
  set name [dict get $entry name]
  set master [$db findMaster [dict get $entry cell]]
  if {[$block findInst $name] ne "NULL" || $master eq "NULL"} {
    utl::error FLW 1104 "$name exists already, or [dict get $entry cell] is not in the library."
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin reference} [dict get $entry pins] {
    set net [patch_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# Moved loads, found by instance and pin. Each must sit on the patch's net
# or behind the flow's buffers on it.
set moved 0
set orphans {}
foreach move [dict get $patch moves] {
  set target [patch_net [dict get $move to]]
  foreach text [dict get $move pins] {
    set iterm [find_iterm $text]
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getName] ne [dict get $move from]
        && [[lindex [source_of $net] 0] getName] ne [dict get $move from])} {
      utl::error FLW 1105 "$text is not on [dict get $move from] in the database."
    }
    $iterm disconnect
    $iterm connect $target
    touch $net
    touch $target
    lappend orphans [$net getName]
    incr moved
  }
}

# Swept cells, then the buffers that were left to drive only them. Every
# net that loses a load is routed again.
proc remove_cell {inst reason} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
        utl::error FLW 1106 "[$inst getName] still drives [$net getName], so it cannot be removed."
      }
      lappend outputs $net
    } else {
      lappend inputs [$net getName]
      touch $net
    }
  }
  lappend ::removed [list [$inst getName] [[$inst getMaster] getName] $reason]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    dict unset ::changed_names [$net getName]
    odb::dbNet_destroy $net
  }
  return $inputs
}

# A swept cell goes once nothing but other swept cells reads it
set reasons [dict create]
foreach entry [dict get $patch swept] {
  set inst [find_inst [dict get $entry name]]
  if {[[$inst getMaster] getName] ne [dict get $entry cell]} {
    utl::info FLW 1107 "Swept cell [dict get $entry name] is a [[$inst getMaster] getName] in the database."
  }
  dict set reasons [dict get $entry name] [dict get $entry reason]
}
proc drives_loads {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [loads_of $net]] || [llength [$net getBTerms]])} {
      return 1
    }
  }
  return 0
}
set left [dict keys $reasons]
while {[llength $left]} {
  set kept {}
  foreach name $left {
    set inst [find_inst $name]
    if {[drives_loads $inst]} {
      lappend kept $name
    } else {
      lappend orphans {*}[remove_cell $inst "swept: [dict get $reasons $name]"]
    }
  }
  if {[llength $kept] == [llength $left]} {
    utl::error FLW 1106 "Swept cells still drive loads after the patch: [join $kept {, }]."
  }
  set left $kept
}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [loads_of $net]] || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {![is_repeater $inst]} {
    utl::error FLW 1108 "[$inst getName] drives nothing after the patch but is not in its swept list."
  }
  lappend orphans {*}[remove_cell $inst "buffer that drove only swept cells or moved pins"]
}
foreach entry [dict get $patch nets] {
  set net [$block findNet [dict get $entry name]]
  if {[driver_of $net] eq ""} {
    utl::error FLW 1101 "New net [dict get $entry name] has no driver after the patch."
  }
}
utl::info FLW 1109 "Patch: [llength $registers] registers and [expr {[llength $added] - [llength $registers]}]\
  cells added, $moved pins moved, [llength $removed] cells removed:\
  [join [lmap item $removed {lindex $item 0}] {, }]."

# New cells start at the mean of their nets' other pins: a driver for an
# input, the loads for an output. A few rounds carry the places through the
# new logic, and detailed placement then puts each cell on a free site with
# every start cell locked.
set places [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
          continue
        }
        if {[dict exists $places $owner]} {
          lappend points [dict get $places $owner]
        } elseif {[lsearch -exact $added $owner] < 0} {
          lappend points [centre $owner]
        }
      }
      if {[llength $points]} {
        lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      }
    }
    if {[llength $xs]} {
      dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $places $inst]} {
    utl::error FLW 1110 "[$inst getName] has no placed neighbour to start from."
  }
  lassign [dict get $places $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set buffers $added
source $flow_scripts/eco_place.tcl

# Clocks. Each new register joins the nearest leaf of its own unit's gated
# clock tree (or of the free clock, from the port): a net below the root that
# a clock buffer drives and that clocks registers. The tree is walked through
# buffers only, so another unit's gate is never reached.
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    set macros 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[[$inst getMaster] isBlock]} {
        incr macros
      }
    }
    if {$net ne $root && [llength $sinks] && !$macros} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}
set clock_rows {}
foreach entry [dict get $patch registers] {
  set inst [find_inst [dict get $entry name]]
  set clock [dict get $entry clock]
  if {[dict get $clock kind] eq "gate"} {
    set gate [find_inst [dict get $clock source]]
    set root [[$gate findITerm GCLK] getNet]
  } elseif {[dict get $clock kind] eq "port"} {
    set gate ""
    set root [[$block findBTerm [dict get $clock source]] getNet]
  } else {
    utl::error FLW 1111 "[$inst getName] has a clock of kind [dict get $clock kind] in the patch."
  }
  if {[$root getName] ne [dict get $clock net]} {
    utl::error FLW 1111 "[dict get $clock source] drives [$root getName], not [dict get $clock net]."
  }
  set best ""
  foreach leaf [clock_leaves $root] {
    lassign $leaf net sinks
    set points [list [centre [[driver_of $net] getInst]]]
    foreach sink $sinks {
      lappend points [centre $sink]
    }
    set near [tcl::mathfunc::min {*}[lmap point $points {distance $point [centre $inst]}]]
    if {$best eq "" || $near < [lindex $best 1]} {
      set best [list $net $near [llength $sinks]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1112 "The clock tree below [dict get $clock source] has no leaf."
  }
  lassign $best leaf near count
  [$inst findITerm CLK] connect $leaf
  touch $leaf

  # Back up the tree from the pin, the gate (or port) must be the patch's
  lassign [source_of $leaf] top driver
  if {($gate ne "" && $driver ne "[$gate getName]/GCLK") || ($gate eq "" && $driver ne [dict get $clock source])} {
    utl::error FLW 1113 "[$inst getName] is clocked from $driver, not from [dict get $clock source]."
  }
  lappend clock_rows [list [$inst getName] [dict get $clock source] [$leaf getName] \
    [format %.1f [expr {double($near) / $dbu}]] $count]
  utl::info FLW 1114 "[$inst getName]: clock from [dict get $clock source] at leaf [$leaf getName]\
    ($count registers, [format %.1f [expr {double($near) / $dbu}]] um away)."
}

# Scan enable: the nearest leaf of the scan-enable tree
set scan_leaves {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks]} {
    lappend scan_leaves [list $net $sinks]
  }
}
foreach inst $registers {
  set best ""
  foreach leaf $scan_leaves {
    lassign $leaf net sinks
    set near [tcl::mathfunc::min {*}[lmap sink $sinks {distance [centre $sink] [centre $inst]}]]
    if {$best eq "" || $near < [lindex $best 1]} {
      set best [list $net $near]
    }
  }
  [$inst findITerm SE] connect [lindex $best 0]
  touch [lindex $best 0]
}

# Scan chains. Each new register goes directly after the register that
# scan_points.json names for it, in the chain list that both outlines share,
# so that they end with the same chains. SDFH has only QN, and every register
# in a chain inverts, the new ones too.
proc chain_position {chains name} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set position [lsearch -exact [dict get [lindex $chains $index] registers] $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return ""
}
set scan_rows {}
foreach inst $registers {
  set name [$inst getName]
  if {![dict exists $insertion_points $name]} {
    utl::error FLW 1115 "$::env(ECO1_SCAN_POINTS) gives no insertion point for $name."
  }
  set previous [dict get $insertion_points $name]
  if {[lindex [split $previous /] 0] ne [lindex [split $name /] 0]} {
    utl::error FLW 1115 "$name is to follow $previous, a register of another unit."
  }
  set place [chain_position $chains $previous]
  if {$place eq "" || [llength [lsearch -all -exact [dict values $insertion_points] $previous]] != 1} {
    utl::error FLW 1115 "$previous is in no chain, or is named twice as an insertion point."
  }
  lassign $place index position
  set chain [lindex $chains $index]
  set list [dict get $chain registers]
  if {$position == [llength $list] - 1} {
    utl::error FLW 1115 "$previous ends [dict get $chain scan_in]'s chain, so no register follows it."
  }
  set next [find_inst [lindex $list [expr {$position + 1}]]]
  set scan_input [$next findITerm SI]
  set net [$scan_input getNet]
  if {[lindex [source_of $net] 1] ne "$previous/QN"} {
    utl::error FLW 1116 "[$next getName]/SI is not fed by $previous/QN in the database."
  }
  [$inst findITerm SI] connect $net
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  touch $net
  touch [[$inst findITerm QN] getNet]
  dict set chain registers [linsert $list [expr {$position + 1}] $name]
  lset chains $index $chain
  lappend scan_rows [list $name [dict get $chain scan_in] $previous [$next getName]]
}

# Timing at the ECO's endpoints on the base's extraction, with the changed
# and new nets estimated from their places, and the flow SDC (scan_en free).
# The estimate of every net comes first, since the estimator of a single
# net crashes in a session that has made no estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO1_BASE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO1_HOLD_SDC)
proc estimate {names} {
  foreach name $names {
    set net [sta::find_net $name]
    if {$net ne "NULL"} {
      est::estimate_parasitic_net $net
    }
  }
}
estimate [dict keys $changed_names]

proc slack {pin scene delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc slacks {pin} {
  list [slack $pin fast min] [slack $pin slow min] [slack $pin slow max]
}
set endpoints {}
foreach inst $registers {
  lappend endpoints "[$inst getName]/D" "[$inst getName]/SI"
}
foreach row $scan_rows {
  lappend endpoints "[lindex $row 3]/SI"
}
set changed_inputs [dict get $patch changed_inputs]
set before [dict create]
foreach name [concat $endpoints $changed_inputs] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    utl::error FLW 1117 "No timing pin $name."
  }
  dict set before $name [slacks $pin]
}

# Hold repair at those endpoints alone: a BUFx2 at a time in front of the
# endpoint, the flow's hold buffer, while the fast corner's slack is under
# the hold margin and the slow corner's setup slack stays above its margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
set hold_buffers {}
proc undo_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [loads_of $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach name $endpoints {
  for {set count 0} {$count < 8} {incr count} {
    set pin [sta::find_pin $name]
    lassign [slacks $pin] hold slow_hold setup
    if {$hold eq "" || $hold >= $hold_margin} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [centre [$iterm getInst]] x y
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco1_hold -net_name eco1_hold_net]]
    estimate [list [$net getName] [[[$inst findITerm Y] getNet] getName]]
    set after_setup [slack [sta::find_pin $name] slow max]
    if {$after_setup ne "" && $after_setup < $setup_margin} {
      undo_buffer $inst
      estimate [list [$net getName]]
      utl::warn FLW 1118 "$name: a hold buffer would leave [format %.1f $after_setup] ps of setup slack,\
        so its hold slack stays at [format %.1f $hold] ps."
      break
    }
    lappend hold_buffers $inst
    lappend added $inst
    touch $net
    touch [[$inst findITerm Y] getNet]
    utl::info FLW 1124 "$name: [$inst getName] in front, hold slack [format %.1f $hold] ->\
      [format %.1f [slack [sta::find_pin $name] fast min]] ps at FF."
  }
}
set after [dict create]
foreach name [concat $endpoints $changed_inputs] {
  dict set after $name [slacks [sta::find_pin $name]]
}
utl::info FLW 1119 "Hold repair at [llength $endpoints] endpoints: [llength $hold_buffers] buffers."
if {[llength $hold_buffers]} {
  set buffers $hold_buffers
  source $flow_scripts/eco_place.tcl
}
foreach name [concat $endpoints $changed_inputs] {
  lassign [dict get $after $name] hold slow_hold setup
  if {$hold ne "" && $hold < $hold_margin} {
    utl::warn FLW 1120 "$name: hold slack [format %.1f $hold] ps at FF after the repair."
  }
  if {$slow_hold ne "" && $slow_hold < $hold_margin} {
    utl::warn FLW 1120 "$name: hold slack [format %.1f $slow_hold] ps at SS after the repair."
  }
  if {$setup ne "" && $setup < 0} {
    utl::warn FLW 1120 "$name: setup slack [format %.1f $setup] ps at SS."
  }
}

# Every chain traced back in the database, register by register, from
# scan_out to scan_in through buffers, must be the new chain list
foreach chain $chains {
  set list [dict get $chain registers]
  regexp {\[(\d+)\]} [dict get $chain scan_in] -> index
  set expected [concat [list [dict get $chain scan_in]] [lmap name $list {string cat $name /QN}]]
  set found [lindex [source_of [[[find_inst scan_out_gate_$index] findITerm A] getNet]] 1]
  for {set position [llength $list]} {$position >= 0} {incr position -1} {
    if {$found ne [lindex $expected $position]} {
      utl::error FLW 1121 "[dict get $chain scan_in]: the database has $found where the list has\
        [lindex $expected $position]."
    }
    if {$position > 0} {
      set found [lindex [source_of [[[find_inst [lindex $list $position-1]] findITerm SI] getNet]] 1]
    }
  }
}
set written {}
foreach chain $chains {
  lappend written [json::write object \
    scan_in [json::write string [dict get $chain scan_in]] \
    scan_out [json::write string [dict get $chain scan_out]] \
    registers [json::write array {*}[lmap name [dict get $chain registers] {json::write string $name}]]]
}
set file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $file [json::write object chains [json::write array {*}$written]]
close $file

# Start cells must keep their place and size
set moved_cells {}
set resized_cells {}
dict for {name was} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[lrange $now 1 end] ne [lrange $was 1 end]} {
    lappend moved_cells $name
  }
  if {[lindex $now 0] ne [lindex $was 0]} {
    lappend resized_cells [list $name [lindex $was 0] [lindex $now 0]]
  }
}
check_placement -verbose

# Cell, clock, scan and hold report
set file [open $::env(REPORTS_DIR)/5_eco1.rpt w]
puts $file "Added cells: [llength $added]"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $file [format "  %-48s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $file "\nRemoved cells: [llength $removed]"
foreach item $removed {
  puts $file [format "  %-48s %-22s %s" {*}$item]
}
puts $file "\nMoved start cells: [llength $moved_cells]"
foreach name $moved_cells {
  puts $file "  $name"
}
puts $file "\nResized start cells: [llength $resized_cells]"
foreach item $resized_cells {
  puts $file [format "  %-48s %s -> %s" {*}$item]
}
puts $file "\nClocks: register, clock source, leaf net, distance (um), registers on the leaf"
foreach row $clock_rows {
  puts $file [format "  %-40s %-36s %-44s %6s %3s" {*}$row]
}
puts $file "\nScan: register, chain, after, before"
foreach row $scan_rows {
  puts $file [format "  %-40s %-12s %s  %s" {*}$row]
}
puts $file "\nSlack (ps) before and after hold repair: hold FF, hold SS, setup SS"
foreach name [concat $endpoints $changed_inputs] {
  set text [lmap value [concat [dict get $before $name] [dict get $after $name]] {
    expr {$value eq "" ? "-" : [format %.1f $value]}
  }]
  puts $file [format "  %-48s %7s %7s %7s -> %7s %7s %7s" $name {*}$text]
}
close $file
if {[llength $moved_cells] || [llength $resized_cells]} {
  utl::error FLW 1122 "[llength $moved_cells] start cells moved and [llength $resized_cells] resized, see 5_eco1.rpt."
}

if {[info exists ::env(ECO1_ROUTE)] && !$::env(ECO1_ROUTE)} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  write_db $::env(RESULTS_DIR)/5_eco1_edit.odb
  utl::info FLW 1123 "Edited database written without routing (ECO1_ROUTE=0)."
  exit 0
}

# Route of every changed net in the whole block, as in the ECO stage
set buffers $added
set changed {}
foreach name [dict keys $changed_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed $net
  }
}
source [file join [file dirname [info script]] route.tcl]
