# Clock leaves of the 1.25 GHz grade, on the routed extraction: a clock
# buffer whose register clock pins see more than FAST_CLOCK_SLEW_TARGET ps of
# slew at SS gets the next stronger buffer of its row (BUFx12, BUFx16f,
# BUFx24), until its pins are under the target or it is the strongest. A leaf
# still over the target with the strongest buffer is split: half of its
# registers, the half on one side of the longer side of their box, go to a
# second buffer of the same kind beside them, fed by the same net, so no
# register gets another level of the tree. The
# plan's limit is 60 ps at the register pins, which sign-off measures at TT;
# SS reads about 8% above TT, so the target at SS is 55 ps. The grade's first
# routed database read 67.7 ps at SS and 62.6 ps at TT, on two leaves of the
# second transpose's gated clock with 16 and 21 registers (run fast-layout).
# Sourced by grade/fast/route_eco.tcl after the extraction is read and before
# the memory clock check and the hold repair, so both see the new drivers.
# The resized cells then move and their nets are routed again with the ECO's
# other changes (route_eco.tcl counts them as resized).

set target [expr {double($::env(FAST_CLOCK_SLEW_TARGET))}]
set ladder {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Half of a leaf's register clock pins to a second driver of the same kind,
# fed by the same net and placed at the centre of its half; the first driver
# moves to the centre of the other half. Returns the worst slew of both.
set split_count 0
proc split_leaf {net inst name} {
  global split_count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    return [leaf_slew $net]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $loads] / 2}]
  set kept [lrange $loads 0 [expr {$half - 1}]]
  set moved [lrange $loads $half end]
  incr split_count
  set input_pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set input_net [get_nets -of_objects $input_pin]
  set lib_cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
  set new_name "fast_clock_split_$split_count"
  set new_inst [make_instance $new_name $lib_cell]
  set new_net [make_net "${new_name}_net"]
  connect_pin $input_net [get_pins $new_name/[get_property $input_pin lib_pin_name]]
  connect_pin $new_net [get_pins $new_name/Y]
  foreach load $moved {
    set pin [lindex $load 0]
    disconnect_pin $net $pin
    connect_pin $new_net $pin
  }
  foreach {group db_inst} [list $kept [sta::sta_to_db_inst $inst] $moved [sta::sta_to_db_inst $new_inst]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    $db_inst setLocation [expr {int($x)}] [expr {int($y)}]
    $db_inst setPlacementStatus PLACED
  }
  set worst [expr {max([leaf_slew $net], [leaf_slew $new_net])}]
  utl::info FLW 1126 "Clock net $name split: [llength $kept] registers kept, [llength $moved] to $new_name,\
    worst [format %.1f $worst] ps at SS with the new net estimated."
  return $worst
}

# Clock nets whose register pins are over the target
set leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= $target} continue
  set net [get_nets -of_objects $pin]
  dict set leaves [get_full_name $net] $net
}
set resized_leaves 0
dict for {name net} $leaves {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set step [lsearch -exact $ladder $master]
  set before [leaf_slew $net]
  if {$step < 0} {
    utl::warn FLW 1122 "Clock net $name: [format %.1f $before] ps at SS, driven by $master,\
      which is not a clock buffer of the ladder; left as it is."
    continue
  }
  while {[leaf_slew $net] > $target && $step < [llength $ladder] - 1} {
    incr step
    replace_cell $inst [lindex $ladder $step]
  }
  set after [leaf_slew $net]
  if {$after > $target} {
    set after [split_leaf $net $inst $name]
  }
  incr resized_leaves [expr {[get_property $inst ref_name] ne $master}]
  set kind [expr {$after <= $target ? "info" : "warn"}]
  utl::$kind FLW 1123 "Clock net $name: $master to [get_property $inst ref_name],\
    [format %.1f $before] to [format %.1f $after] ps at SS (target [format %.0f $target] ps)."
}
utl::info FLW 1124 "Clock leaves over [format %.0f $target] ps at SS: [dict size $leaves], drivers resized:\
  $resized_leaves, leaves split: $split_count."
