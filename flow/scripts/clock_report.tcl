# Clock tree figures and checks of one stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] cts_arrival.tcl]

set stage $::env(CLOCK_REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Parasitics as the stage has them
switch -glob $stage {
  3_* - 4_* {
    source [file join [file dirname [info script]] clock_rc.tcl]
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  6_final {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  }
  default {
    utl::error FLW 990 "No parasitics known for stage $stage."
  }
}
sta::worst_slack -max

# Limits: 5% of the period for port registers, 60 ps of memory advance at FF
set period [get_property [get_clocks clk] period]
set port_limit [expr {[info exists ::env(CLOCK_PORT_LIMIT)] ? $::env(CLOCK_PORT_LIMIT) : 0.05 * $period}]
set advance_floor [expr {[info exists ::env(CLOCK_ADVANCE_MIN)] ? $::env(CLOCK_ADVANCE_MIN) : 60.0}]
set scenes [sta::scenes]
if {"fast" ni $scenes || "slow" ni $scenes} {
  utl::error FLW 991 "The report needs the scenes slow and fast, not $scenes."
}

set report [open $::env(REPORTS_DIR)/clock_$stage.rpt w]
set failures 0
proc report_line {report text} {
  puts $report $text
  puts $text
}
proc ps {value} {
  return [format %.1f $value]
}

# Register sinks
set block [ord::get_db_block]
set registers [register_clock_pins]
set register_pin [dict create]
foreach pin $registers {
  dict set register_pin [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
report_line $report "Clock report of $stage: [llength $registers] registers, late arrival of the rising edge in ps"
report_line $report ""
report_line $report [format "%-6s %8s %8s %8s %8s" corner min mean max skew]
foreach scene $scenes {
  set arrivals [lmap pin $registers {clock_arrival $pin $scene}]
  dict set mean $scene [mean_arrival $registers $scene]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  report_line $report [format "%-6s %8s %8s %8s %8s" $scene [ps $earliest] [ps [dict get $mean $scene]] \
    [ps $latest] [ps [expr {$latest - $earliest}]]]
}
set slew 0.0
foreach pin $registers {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
report_line $report "Worst slew at a register clock pin, any corner: [ps $slew] ps"

# Port registers: the flops behind in_* and the flops ahead of out_*,
# through buffers and inverters
proc passes {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set found {}
  if {[string match in_* $port]} {
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} continue
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        } elseif {[passes $inst]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  } elseif {[string match out_* $port]} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found [$inst getName]
        break
      }
      if {![passes $inst]} break
      set net [[$inst findITerm A] getNet]
    }
  } else {
    continue
  }
  if {[llength $found] == 0} {
    report_line $report "FAIL $port has no register next to it"
    incr failures
  }
  foreach name $found {
    lappend port_registers [list $port $name]
  }
}

report_line $report ""
report_line $report "Port registers ([llength $port_registers]), offset from the mean, limit [ps $port_limit] ps"
report_line $report [format "%-6s %8s %8s %6s" corner earliest latest over]
set rows {}
foreach scene $scenes {
  set offsets {}
  set over 0
  foreach entry $port_registers {
    lassign $entry port name
    set offset [expr {[clock_arrival [dict get $register_pin $name] $scene] - [dict get $mean $scene]}]
    lappend offsets $offset
    lappend rows [list [expr {abs($offset)}] $scene $port $name $offset]
    if {abs($offset) > $port_limit} {
      incr over
    }
  }
  report_line $report [format "%-6s %8s %8s %6d" $scene [ps [tcl::mathfunc::min {*}$offsets]] \
    [ps [tcl::mathfunc::max {*}$offsets]] $over]
  incr failures $over
}
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row distance scene port name offset
  if {$distance > $port_limit} {
    report_line $report "FAIL $scene $port $name [ps $offset] ps"
  }
}

# Memory clock advance: mean register arrival less each memory clock pin's
set memories [memory_instances $block]
report_line $report ""
report_line $report "Memory clock advance, at least [ps $advance_floor] ps at FF"
report_line $report [format "%-36s %-6s %8s %8s %8s %8s %6s" pin "" "SS arr" "SS adv" "FF arr" "FF adv" slew]
foreach inst $memories {
  foreach pin [memory_clock_pins $inst] {
    set name [$inst getName]/[get_property $pin lib_pin_name]
    set columns {}
    set verdict ok
    foreach scene {slow fast} {
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq {}} {
        lappend columns - -
        set verdict FAIL
        continue
      }
      set advance [expr {[dict get $mean $scene] - $arrival}]
      lappend columns [ps $arrival] [ps $advance]
      if {$scene eq "fast" && $advance < $advance_floor} {
        set verdict FAIL
      }
    }
    report_line $report [format "%-36s %-6s %8s %8s %8s %8s %6s" $name $verdict {*}$columns \
      [ps [get_property $pin slew_max]]]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

# Memory inputs: hold at FF on every pin that a tie cell does not hold, and
# the worst setup at SS into and out of the memories
set inputs {}
set tied 0
foreach inst $memories {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} continue
    set driver [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      incr tied
      continue
    }
    lappend inputs $pin
  }
}
set ends [find_timing_paths -path_delay min -scenes fast -to $inputs \
  -group_path_count [llength $inputs] -endpoint_path_count 1]
set hold_report [open $::env(REPORTS_DIR)/memory_hold_$stage.rpt w]
puts $hold_report "Hold slack at FF on each memory input of $stage, in ps"
set holds [lsort -real -index 0 [lmap end $ends {
  list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}]]
foreach entry $holds {
  puts $hold_report [format "%8s %s" [ps [lindex $entry 0]] [lindex $entry 1]]
}
set timed [lmap entry $holds {lindex $entry 1}]
set untimed {}
foreach pin $inputs {
  if {[get_full_name $pin] ni $timed} {
    lappend untimed [get_full_name $pin]
    puts $hold_report "untimed  [get_full_name $pin]"
  }
}
close $hold_report
set violations 0
foreach entry $holds {
  if {[lindex $entry 0] < 0} {
    incr violations
  }
}
report_line $report ""
report_line $report "Memory inputs: [llength $inputs] and $tied tied, timed for hold at FF: [llength $holds],\
  worst [ps [lindex $holds 0 0]] ps, below zero: $violations"
if {[llength $untimed] > 0} {
  report_line $report "FAIL [llength $untimed] memory inputs have no hold check"
  incr failures
}
incr failures $violations

# A search frees the path ends of the one before, so each slack is taken at once
proc worst_setup {args} {
  set ends [find_timing_paths -path_delay max -scenes slow {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  return "[ps [get_property [lindex $ends 0] slack]] ps"
}
report_line $report "Worst setup at SS: into memories [worst_setup -to $inputs],\
  out of memories [worst_setup -from [lmap inst $memories {get_cells [$inst getName]}]]"
foreach scene $scenes {
  report_line $report "At $scene: setup WNS [ps [sta::worst_slack -corner $scene -max]] ps,\
    TNS [ps [sta::total_negative_slack -corner $scene -max]] ps, hold WNS [ps [sta::worst_slack -corner $scene -min]] ps"
}

# Scan-enable tree: depth, loads of its leaves and worst slew at its loads
set enable_nets {}
set depth 0
set leaf_loads {}
foreach net [$block getNets] {
  if {[regexp {^scan_enable_([0-9]+)_[0-9]+$} [$net getName] -> level]} {
    lappend enable_nets $net
    set depth [expr {max($depth, $level)}]
    if {$level == 1} {
      lappend leaf_loads [expr {[llength [$net getITerms]] - 1}]
    }
  }
}
if {[llength $leaf_loads] == 0} {
  report_line $report "FAIL no scan-enable tree (nets scan_enable_1_*)"
  incr failures
} else {
  report_line $report ""
  report_line $report "Scan-enable tree: $depth levels, [llength $leaf_loads] leaves of\
    [tcl::mathfunc::min {*}$leaf_loads] to [tcl::mathfunc::max {*}$leaf_loads] loads"
  foreach scene $scenes {
    set worst 0.0
    set worst_pin {}
    foreach net $enable_nets {
      foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        sta::redirect_string_begin
        report_slews -scenes $scene $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
          utl::error FLW 993 "Unparsed slew report: $text"
        }
        if {max($rise, $fall) > $worst} {
          set worst [expr {max($rise, $fall)}]
          set worst_pin [get_full_name $pin]
        }
      }
    }
    report_line $report "  worst slew at a load at $scene: [ps $worst] ps ($worst_pin)"
  }
}

report_line $report ""
if {$failures > 0} {
  report_line $report "clock report: $failures failures"
  close $report
  utl::error FLW 992 "Clock report of $stage: $failures failures."
}
report_line $report "clock report: pass"
close $report
