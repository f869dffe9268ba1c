# Floorplan and scan targets on the placed design and the flow's settings
#
# openroad -no_init -exit scripts/check_floorplan.tcl, with
#   FLOORPLAN_ODB  database after floorplan (utilization of the scan netlist)
#   PLACED_ODB     database after global placement or later (everything else)
#   FLOW_CONFIG    the flow's config.mk (routing layers)
#   UTILIZATION_TARGET  optional, in percent: 50 for the full outline (the
#                  default) and 55 for the short one
#   CORE_ODB       optional database whose core the utilization is taken over
#                  (the short outline's), default FLOORPLAN_ODB

set utilization_target 50.0
if {[info exists ::env(UTILIZATION_TARGET)]} {
  set utilization_target $::env(UTILIZATION_TARGET)
}
set utilization_tolerance 1.0
set height_limit 0.85
set min_gap 14.0
set signal_top_layer M7
set supply_layers {M8 M9}
set supply_pin_layer M9
set slvt_limit 25.0

set failures 0
proc fail {rule message} {
  puts "FAIL $rule: $message"
  incr ::failures
}
proc pass {rule message} {
  puts "PASS $rule: $message"
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    puts "FAIL input: cannot read $path"
    exit 1
  }
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

# Utilization of the scan netlist at floorplan
set block [open_block $::env(FLOORPLAN_ODB)]
set core_block $block
if {[info exists ::env(CORE_ODB)]} {
  set core_block [open_block $::env(CORE_ODB)]
}
set core [$core_block getCoreArea]
set core_area [expr {[microns $core_block [$core dx]] * [microns $core_block [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master]} {
    continue
  }
  set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary "[format %.2f $utilization]% ([format %.0f $cell_area] um2 of cells and\
  [format %.0f $macro_area] um2 of macros in [format %.0f $core_area] um2)"
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail utilization "$summary, target $utilization_target% +- $utilization_tolerance"
} else {
  pass utilization $summary
}

# Everything else on the placed design
set block [open_block $::env(PLACED_ODB)]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name value} [list die_lx [$die xMin] die_ly [$die yMin] die_ux [$die xMax] die_uy [$die yMax] \
    core_lx [$core xMin] core_ly [$core yMin] core_ux [$core xMax] core_uy [$core yMax]] {
  set $name [microns $block $value]
}
set core_height [expr {$core_uy - $core_ly}]
set die_height [expr {$die_uy - $die_ly}]

# Threshold voltages: SLVT on at most a quarter of the instances, physical
# cells and macros left out of both counts
set instances 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical $master] || [$master isBlock]} {
    continue
  }
  incr instances
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {$instances ? 100.0 * $slvt / $instances : 100.0}]
set summary "$slvt of $instances instances ([format %.1f $slvt_share]%)"
if {$instances == 0 || $slvt_share > $slvt_limit} {
  fail slvt "$summary, limit $slvt_limit%"
} else {
  pass slvt $summary
}

# Macro keep-outs: below 85% of the core height, flush with each core edge or
# at least 14 um from it, and no gap under 14 um between neighbours
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [microns $block [$box xMin]] [microns $block [$box yMin]] \
      [microns $block [$box xMax]] [microns $block [$box yMax]]]
  }
}
proc gap_ok {gap} {
  return [expr {abs($gap) < 0.001 || $gap >= $::min_gap - 0.001}]
}
set keepout_failures $failures
foreach macro $macros {
  lassign $macro inst lx ly ux uy
  set name [$inst getName]
  if {$uy - $core_ly > $height_limit * $core_height + 0.001} {
    fail keep-out "$name reaches [format %.1f [expr {100 * ($uy - $core_ly) / $core_height}]]% of the core height"
  }
  foreach {edge gap} [list west [expr {$lx - $core_lx}] east [expr {$core_ux - $ux}] \
      south [expr {$ly - $core_ly}] north [expr {$core_uy - $uy}]] {
    if {![gap_ok $gap]} {
      fail keep-out "$name is [format %.2f $gap] um from the $edge core edge"
    }
  }
  foreach other $macros {
    lassign $other other_inst other_lx other_ly other_ux other_uy
    if {$other_inst eq $inst || $other_lx < $ux - 0.001 || $other_ly >= $uy || $other_uy <= $ly} {
      continue
    }
    if {![gap_ok [expr {$other_lx - $ux}]]} {
      fail keep-out "$name is [format %.2f [expr {$other_lx - $ux}]] um from [$other_inst getName]"
    }
  }
}
if {$failures == $keepout_failures} {
  pass keep-out "[llength $macros] macros below [expr {int(100 * $height_limit)}]% and clear of the edges"
}

# Orientation: no macro is turned, since its pins must stay on an upright
# edge for M4, and each transpose's two columns face their pins into one channel
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}
set orientation_failures $failures
foreach macro $macros {
  set inst [lindex $macro 0]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail orientation "[$inst getName] is turned to [$inst getOrient]"
  }
}
foreach pattern {*transpose_1* *transpose_2*} {
  set banks [lmap macro $macros {
    if {![string match $pattern [[lindex $macro 0] getName]]} continue
    set macro
  }]
  if {[llength $banks] == 0} {
    fail orientation "no macro matches $pattern"
    continue
  }
  set middle [expr {([tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 1}]]
    + [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 3}]]) / 2}]
  foreach bank $banks {
    lassign $bank inst lx ly ux
    set in_west [expr {$lx + $ux < 2 * $middle}]
    if {$in_west != [pins_east $inst]} {
      fail orientation "[$inst getName] ([$inst getOrient]) does not face the channel of its transpose"
    }
  }
}
if {$failures == $orientation_failures} {
  pass orientation "no macro turned, both transposes face their channels"
}

# Pins: stream inputs west and outputs east in the lower 85% of the edge,
# clock, reset and scan south, nothing north
proc pin_side {block bterm} {
  global die_lx die_ly die_ux die_uy
  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set lx [microns $block [$box xMin]]
    set ly [microns $block [$box yMin]]
    set ux [microns $block [$box xMax]]
    set uy [microns $block [$box yMax]]
    set side inside
    if {abs($lx - $die_lx) < 0.001} { set side west }
    if {abs($ux - $die_ux) < 0.001} { set side east }
    if {abs($ly - $die_ly) < 0.001} { set side south }
    if {abs($uy - $die_uy) < 0.001} { set side north }
    lappend sides [list $side $uy]
  }
  return $sides
}
set pin_failures $failures
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [$bterm getIoType]
  if {[string match in_* $name] && $direction eq "INPUT"} {
    set wanted west
  } elseif {[string match out_* $name] && $direction eq "OUTPUT"} {
    set wanted east
  } elseif {$name in {clk rst_n scan_en} || [string match scan_in* $name] || [string match scan_out* $name]} {
    set wanted south
  } else {
    fail pins "$name ($direction) belongs to no edge"
    continue
  }
  set sides [pin_side $block $bterm]
  if {[llength $sides] == 0} {
    fail pins "$name is not placed"
  }
  foreach entry $sides {
    lassign $entry side top
    if {$side ne $wanted} {
      fail pins "$name is on the $side edge, not the $wanted edge"
    } elseif {$side in {west east} && $top - $die_ly > $height_limit * $die_height + 0.001} {
      fail pins "$name is above [expr {int(100 * $height_limit)}]% of the $side edge"
    }
  }
  incr pin_count
}
if {$failures == $pin_failures} {
  pass pins "$pin_count signal pins on their edges"
}

# Routing layers: the flow's settings, signal pins and special wires up to M7,
# and supply pins on M9. Routed signal wires are left to sign-off's routing check.
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(\S*)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set tech [[$block getDataBase] getTech]
proc layer_number {tech name} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}
set top_level [layer_number $tech $signal_top_layer]
set layer_failures $failures
foreach {name limit} [list MIN_ROUTING_LAYER M1 MAX_ROUTING_LAYER $signal_top_layer] {
  if {![dict exists $settings $name]} {
    fail layers "the flow sets no $name"
    continue
  }
  set level [layer_number $tech [dict get $settings $name]]
  if {$level < 1 || $level > $top_level} {
    fail layers "$name is [dict get $settings $name], outside M1 to $signal_top_layer"
  }
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} {
        fail layers "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail layers "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set used {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend used [[$box getTechLayer] getName]
    }
  }
  foreach layer [lsort -unique $used] {
    if {[layer_number $tech $layer] > $top_level} {
      fail layers "signal net [$net getName] has wires on $layer"
    }
  }
}
if {$failures == $layer_failures} {
  pass layers "signals on M1 to $signal_top_layer, supply pins on $supply_pin_layer"
}

# Test enables: every clock gate and scan register takes scan_en through
# buffers alone, never a constant
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {none {}}
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind eq "none"} {
      return "nothing"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [[$inst getMaster] getName]
    }
    set net [[lindex [lmap term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }] 0] getNet]
  }
  return "nothing"
}
set enable_failures $failures
set gates 0
set scan_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
    set source [source_of [$inst findITerm SE]]
    if {$source ne "scan_en"} {
      fail test-enable "clock gate [$inst getName] has its test pin driven by $source"
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_registers $inst
    set source [source_of [$inst findITerm SE]]
    if {$source ne "scan_en"} {
      fail test-enable "scan register [$inst getName] has SE driven by $source"
    }
  }
}
if {$gates == 0} {
  fail test-enable "no clock gates found"
} elseif {$failures == $enable_failures} {
  pass test-enable "$gates clock gates and [llength $scan_registers] scan registers on scan_en"
}

# Scan chains: each runs from scan_in[i] through SI and QN, over buffers
# and the AND with scan_en that ends a chain, to scan_out[i], and together
# they hold every scan register once
proc is_scan_gate {inst entry} {
  if {![string match AND2* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && $term ne $entry && [source_of $term] eq "scan_en"} {
      return 1
    }
  }
  return 0
}
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst]
      } elseif {[is_buffer $inst] || [is_scan_gate $inst $iterm]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return $found
}
set chain_failures $failures
set on_chain [dict create]
set lengths {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $end eq ""} {
    set found [chain_loads $net]
    set loads [lsearch -all -inline -index 0 $found register]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $loads] == 1} {
      set inst [lindex $loads 0 1]
      if {[dict exists $on_chain $inst]} {
        fail scan "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $chain
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $loads] == 0 && [llength $ports] == 1} {
      set end [lindex $ports 0 1]
    } else {
      fail scan "chain $chain forks or stops after $length registers"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fail scan "chain $chain ends at $end"
  }
  lappend lengths $length
}
set chains [llength $lengths]
if {$chains == 0} {
  fail scan "no scan_in ports"
} else {
  set missing [expr {[llength $scan_registers] - [dict size $on_chain]}]
  if {$missing > 0} {
    fail scan "$missing scan registers are on no chain"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail scan "chains from $shortest to $longest registers"
  }
  if {$failures == $chain_failures} {
    pass scan "$chains chains of $shortest to $longest registers"
  }
}

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
