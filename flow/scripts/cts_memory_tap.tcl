# Memory clocks on an early tap of the register tree, then timing repair

source [file join [file dirname [info script]] cts_arrival.tcl]

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]

# Memories are clocked at least 60 ps ahead of the registers at FF, for their
# 50 ps hold at every corner. We stop 15 ps above that for the changes that
# repair and routing bring.
set advance_target 75.0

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
  lappend drivers $driver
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

# Each group walks down the tree towards its memories, one level at a time,
# for as long as the advance at FF stays above the target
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
    dict set previous $group [dict get $taps $group]
    dict set taps $group $next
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
    hang [dict get $group_drivers $group] [dict get $previous $group]
    dict set taps $group [dict get $previous $group]
  }
}

set measured [memory_advances $groups]
dict for {group tap} $taps {
  utl::info FLW 973 "Memory clock $group: tap [$tap getName],\
    advance [format %.1f [lindex [dict get $measured $group slow] 1]] ps at SS,\
    [format %.1f [lindex [dict get $measured $group fast] 1]] ps at FF."
}

# Port budgets and repair against the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  utl::info FLW 974 "After the tree at $corner:\
    setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps."
}
