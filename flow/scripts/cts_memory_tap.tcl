# Memory clocks on an early tap of the register tree, then timing repair

source [file join [file dirname [info script]] cts_arrival.tcl]
source [file join [file dirname [info script]] clock_rc.tcl]

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Memories are clocked at least 60 ps ahead of the registers at FF, for their
# 50 ps hold at every corner. The walk stops 6 ps above that, the largest
# error of this estimate against the routed block's extraction.
set advance_target 66.0

# Memory clock drivers, smallest first. Each memory gets the smallest one
# whose slew at its clock pins stays under the target at SS, or the largest,
# so that the memory's arrival depends little on the wire behind it.
set driver_masters {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set driver_slew_target 35.0

proc pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_centre [$iterm getBBox]] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc net_distance {x y net} {
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [pin_centre [[$iterm getInst] getBBox]] pin_x pin_y
    set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq {} || $length < $nearest} {
      set nearest $length
    }
  }
  return $nearest
}

# Tree nets one buffer below a net, without the memory drivers
proc tree_children {net drivers} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $drivers} continue
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

# Each memory gets its own driver beside its clock pins, since 25 fF a pin
# makes any longer wire slow. A group's drivers (the first level of the
# instance names) share one tap, which starts at the root.
proc hang {drivers net} {
  foreach driver $drivers {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  }
}

set groups {}
set memory_pins {}
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  dict lappend groups [lindex [split $inst_name /] 0] $iterm
  dict lappend memory_pins $inst_name $iterm
}
set drivers {}
dict for {inst_name iterms} $memory_pins {
  lassign [centroid $iterms] x y
  # Instance and net take different names, or the netlist and SPEF cannot
  # tell them apart
  set name memory_clock_[string map {/ _} $inst_name]
  set driver [odb::dbInst_create $block $buffer_master ${name}_driver]
  $driver setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$driver findITerm A] connect $root
  dict lappend group_drivers [lindex [split $inst_name /] 0] $driver
  dict set memory_driver $inst_name $driver
  lappend drivers $driver
}

# The walk measures the propagated tree
set_propagated_clock [all_clocks]

proc worst_pin_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Driver sizes, one step up at a time for every memory still over the target
set sizing [dict keys $memory_pins]
foreach master_name [lrange $driver_masters 1 end] {
  estimate_parasitics -placement
  sta::worst_slack -max
  set larger {}
  foreach inst_name $sizing {
    if {[worst_pin_slew [dict get $memory_pins $inst_name]] > $driver_slew_target} {
      lappend larger $inst_name
    }
  }
  if {[llength $larger] == 0} break
  set master [[ord::get_db] findMaster $master_name]
  foreach inst_name $larger {
    [dict get $memory_driver $inst_name] swapMaster $master
  }
  set sizing $larger
}
estimate_parasitics -placement
sta::worst_slack -max
dict for {inst_name iterms} $memory_pins {
  set driver [dict get $memory_driver $inst_name]
  utl::info FLW 976 "Memory clock driver of $inst_name: [[$driver getMaster] getName],\
    slew [format %.1f [worst_pin_slew $iterms]] ps."
}

set taps {}
set places {}
dict for {group iterms} $groups {
  dict set places $group [centroid $iterms]
  dict set taps $group $root
}

proc memory_advances {groups} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set registers [register_clock_pins]
  set result {}
  foreach scene [sta::scenes] {
    set mean [mean_arrival $registers $scene]
    dict for {group iterms} $groups {
      set latest {}
      foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [clock_arrival $pin $scene]
        if {$latest eq {} || $arrival > $latest} {
          set latest $arrival
        }
      }
      dict set result $group $scene [list $latest [expr {$mean - $latest}]]
    }
  }
  return $result
}

proc step_up {group} {
  upvar taps taps passed passed group_drivers group_drivers
  set path [lrange [dict get $passed $group] 0 end-1]
  dict set passed $group $path
  dict set taps $group [lindex $path end]
  hang [dict get $group_drivers $group] [lindex $path end]
}

# Each group walks down the tree towards its memories, one level at a time,
# for as long as the advance at FF stays above the target. Each group keeps
# the taps it passed, so that it can go back up.
dict for {group tap} $taps {
  dict set passed $group [list $tap]
}
set walking [dict keys $groups]
while {[llength $walking] > 0} {
  set moved {}
  foreach group $walking {
    lassign [dict get $places $group] x y
    set nearest {}
    foreach child [tree_children [dict get $taps $group] $drivers] {
      set length [net_distance $x $y $child]
      if {$nearest eq {} || $length < $nearest} {
        set nearest $length
        set next $child
      }
    }
    if {$nearest eq {}} continue
    hang [dict get $group_drivers $group] $next
    dict set taps $group $next
    dict lappend passed $group $next
    lappend moved $group
  }
  if {[llength $moved] == 0} break

  set trial [memory_advances $groups]
  set walking {}
  foreach group $moved {
    if {[lindex [dict get $trial $group fast] 1] >= $advance_target} {
      lappend walking $group
      continue
    }
    step_up $group
  }
}

# Port budgets and repair against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Repair and legalization move the cells around the taps, so the advance is
# measured again, and a group under the target goes back up the tree
while {1} {
  set measured [memory_advances $groups]
  set short {}
  dict for {group tap} $taps {
    if {[lindex [dict get $measured $group fast] 1] < $advance_target
        && [llength [dict get $passed $group]] > 1} {
      lappend short $group
    }
  }
  if {[llength $short] == 0} break
  foreach group $short {
    utl::info FLW 977 "Memory clock $group: [format %.1f [lindex [dict get $measured $group fast] 1]] ps\
      at FF after repair, one level up from [[dict get $taps $group] getName]."
    step_up $group
  }
}
dict for {group tap} $taps {
  utl::info FLW 973 "Memory clock $group: tap [$tap getName],\
    advance [format %.1f [lindex [dict get $measured $group slow] 1]] ps at SS,\
    [format %.1f [lindex [dict get $measured $group fast] 1]] ps at FF."
}
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  utl::info FLW 974 "After the tree at $corner:\
    setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps."
}
