# Estimated against extracted parasitics on the routed design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set script_dir [file dirname [info script]]

set results $::env(RESULTS_DIR)
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $results/$file]} {
    utl::error FLW 1000 "Missing $results/$file: the correlation needs the routed design and its SPEF."
  }
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_scene]

# Routed length, top layer and vias of each net
set decoder [odb::dbWireDecoder]
proc routed_shape {net} {
  global decoder
  set length 0
  set vias 0
  set top 0
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set level [[$decoder getLayer] getRoutingLevel]
      set top [expr {max($top, $level)}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    }
  }
  return [list $length $vias $top]
}

# Candidate nets: one instance driver, at least one load, routed
set candidates {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0 || [llength [$net getBTerms]] > 0} continue
  lassign [routed_shape $net] length vias top
  set microns [expr {double($length) / $dbu}]
  set length_class [expr {$microns < 10 ? "L0" : $microns < 30 ? "L1" : $microns < 100 ? "L2" : "L3"}]
  set fanout_class [expr {$loads == 1 ? "F1" : $loads <= 4 ? "F2" : $loads <= 16 ? "F3" : "F4"}]
  set layer_class [expr {$top <= 3 ? "M2-M3" : $top <= 5 ? "M4-M5" : "M6-M7"}]
  set kind [expr {$type eq "CLOCK" ? "clock" : "signal"}]
  dict lappend candidates [list $kind $length_class $fanout_class $layer_class] \
    [list [$net getName] $microns $vias $top $loads]
}

# Sample: up to six nets from every class of length, fanout and top layer,
# spread over the class's lengths
set sample [dict create]
dict for {class nets} $candidates {
  set nets [lsort -real -index 1 $nets]
  set count [llength $nets]
  set picks [expr {min(6, $count)}]
  for {set i 0} {$i < $picks} {incr i} {
    set entry [lindex $nets [expr {int(($i + 0.5) * $count / $picks)}]]
    dict set sample [lindex $entry 0] [list [join $class /] {*}[lrange $entry 1 end]]
  }
}

# Scan-enable tree: every net from the scan_en port through buffers and inverters
set shapes [dict create]
dict for {class nets} $candidates {
  foreach entry $nets {
    dict set shapes [lindex $entry 0] [lrange $entry 1 end]
  }
}
set nets [list [[$block findBTerm scan_en] getNet]]
set scan_nets {}
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]]} continue
    set next [[[$iterm getInst] findITerm Y] getNet]
    if {$next eq "NULL" || [$next getName] in $scan_nets} continue
    lappend scan_nets [$next getName]
    lappend nets $next
  }
}
foreach name $scan_nets {
  if {[dict exists $shapes $name]} {
    dict set sample $name [list scan_en {*}[dict get $shapes $name]]
  }
}
utl::info FLW 1001 "Sampled [dict size $sample] nets of [dict size $shapes], [llength $scan_nets] in the scan-enable tree."

# Wire delay and slew at each load pin, worst of rise and fall, and the
# net's wire capacitance
set figures [dict create]
proc measure {source} {
  global sample figures corner
  dict for {name entry} $sample {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    dict set figures $name $source cap [expr {[sta::Net_wire_capacitance $net $corner max] * 1e15}]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set delay 0.0
      foreach edge [get_timing_edges -from $driver -to $load] {
        set delay [expr {max($delay, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
      set slew [expr {max([get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      dict set figures $name $source pins [get_full_name $load] [list $delay $slew]
    }
  }
}

read_spef $results/6_final.spef
measure extracted
set resistance [dict create]
dict for {name entry} $sample {
  dict set resistance $name [rsz::sum_parasitic_network_resist [get_nets $name]]
}

# Estimates replace the SPEF's parasitics. The tree stage estimates clock
# wires with clock_rc.tcl, the other stages as set_rc.tcl.
estimate_parasitics -placement
measure placement

source [file join $script_dir clock_rc.tcl]
estimate_parasitics -placement
measure tree
source $::env(LAYER_PARASITICS_FILE)

# Every net of the routed design has its wires, so global_route routes none
# of them (GRT-0014) and the estimate reads the flow's own global route from
# the guides kept in the database
source [file join $script_dir route_layers.tcl]
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing
measure global_route

# Table of every load pin
set sources {extracted placement tree global_route}
set stem [expr {[info exists ::env(RC_CORRELATION_NAME)] ? $::env(RC_CORRELATION_NAME) : "rc_correlation"}]
file mkdir $::env(REPORTS_DIR)
set table [file join $::env(REPORTS_DIR) $stem.csv]
set out [open $table w]
set columns {net class length_um vias top_level loads pin}
foreach source $sources {
  lappend columns ${source}_delay_ps ${source}_slew_ps
}
foreach source $sources {
  lappend columns ${source}_cap_ff
}
lappend columns extracted_res_ohm
puts $out [join $columns ,]
dict for {name entry} $sample {
  lassign $entry class length vias top loads
  set net_figures [dict get $figures $name]
  dict for {pin extracted} [dict get $net_figures extracted pins] {
    set row [list $name $class [format %.2f $length] $vias $top $loads $pin]
    foreach source $sources {
      foreach value [dict get $net_figures $source pins $pin] {
        lappend row [format %.3f $value]
      }
    }
    foreach source $sources {
      lappend row [format %.3f [dict get $net_figures $source cap]]
    }
    lappend row [format %.1f [dict get $resistance $name]]
    puts $out [join $row ,]
  }
}
close $out
utl::info FLW 1002 "Wrote $table."

# Ratios of estimate to extraction by class. Wire delays under 1 ps are
# left out of the delay ratios.
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return {}
  }
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}
proc lowest {values} {
  if {[llength $values] == 0} {
    return {}
  }
  return [tcl::mathfunc::min {*}$values]
}

set estimates {placement tree global_route}
set groups [dict create]
set scan_worst {}
dict for {name entry} $sample {
  set class [lindex $entry 0]
  if {$class eq "scan_en"} {
    set keys {scan_en}
  } else {
    lassign [split $class /] kind length_class fanout_class layer_class
    set keys [list all $kind $kind/$length_class $kind/$fanout_class $kind/$layer_class]
  }
  dict for {pin extracted} [dict get $figures $name extracted pins] {
    lassign $extracted ext_delay ext_slew
    if {$class eq "scan_en" && ($scan_worst eq {} || $ext_slew > [lindex $scan_worst 3])} {
      set scan_worst [list $name $pin $ext_delay $ext_slew]
    }
    foreach source $estimates {
      lassign [dict get $figures $name $source pins $pin] delay slew
      foreach key $keys {
        dict lappend groups $key,$source,slew [expr {$slew / $ext_slew}]
        if {$ext_delay >= 1.0} {
          dict lappend groups $key,$source,delay [expr {$delay / $ext_delay}]
        }
      }
    }
  }
}

set summary [file join $::env(REPORTS_DIR) $stem.rpt]
set report [open $summary w]
proc report_line {report text} {
  puts $report $text
  puts $text
}
report_line $report "Estimate over extraction at each load pin, median and lowest ratio, parasitics of [file tail $::env(LAYER_PARASITICS_FILE)]"
report_line $report [format "%-18s %6s | %-23s | %-23s | %-23s" class pins \
  "placement delay  slew" "tree delay  slew" "global route delay  slew"]
set keys [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]]
foreach key $keys {
  set line [format "%-18s %6d |" $key [llength [dict get $groups $key,placement,slew]]]
  foreach source $estimates {
    foreach kind {delay slew} {
      set values {}
      if {[dict exists $groups $key,$source,$kind]} {
        set values [dict get $groups $key,$source,$kind]
      }
      if {[llength $values] == 0} {
        append line [format " %5s %5s" - -]
      } else {
        append line [format " %5.2f %5.2f" [median $values] [lowest $values]]
      }
    }
    append line " |"
  }
  report_line $report $line
}

# Scan-enable pin with the highest extracted slew
lassign $scan_worst name pin ext_delay ext_slew
report_line $report ""
report_line $report "Highest extracted slew in the scan-enable tree: $pin on $name\
  ([dict size [dict get $figures $name extracted pins]] loads), wire delay and slew in ps"
foreach source $sources {
  lassign [dict get $figures $name $source pins $pin] delay slew
  set worst 0.0
  foreach figure [dict values [dict get $figures $name $source pins]] {
    set worst [expr {max($worst, [lindex $figure 1])}]
  }
  report_line $report [format "  %-13s delay %6.1f  slew %6.1f  worst slew on the net %6.1f  wire cap %5.1f fF" \
    $source $delay $slew $worst [dict get $figures $name $source cap]]
}
close $report
utl::info FLW 1003 "Wrote $summary."
