# Estimated against extracted wire parasitics on every net, and the worst
# hold endpoints at FF under each estimate

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set script_dir [file dirname [info script]]

set results $::env(RESULTS_DIR)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $results/$file]} {
    utl::error FLW 1020 "Missing $results/$file: the fit needs the routed design and its SPEF."
  }
}
read_db $results/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::cmd_scene]
set layers {M1 M2 M3 M4 M5 M6 M7}
set stem $::env(FIT_NAME)
file mkdir $::env(REPORTS_DIR)

# Routed length on each layer and vias of a net
set decoder [odb::dbWireDecoder]
proc routed_shape {net} {
  global decoder layers
  set lengths [dict create]
  foreach layer $layers {
    dict set lengths $layer 0
  }
  set vias 0
  $decoder begin [$net getWire]
  set last {}
  set layer {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne {} && [dict exists $lengths $layer]} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
      set last {}
    }
  }
  return [list $lengths $vias]
}

# Nets with one instance driver, loads and wires, no port
set nets {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$drivers != 1 || $loads == 0} continue
  lappend nets [list [$net getName] [expr {$type eq "CLOCK" ? "clock" : "signal"}] $loads {*}[routed_shape $net]]
}
utl::info FLW 1021 "[llength $nets] nets with wires."

# Wire capacitance (fF) of every net under the parasitics in place. The
# estimates' reduced networks give no resistance to compare.
proc measure {source} {
  global nets figures corner
  foreach entry $nets {
    set name [lindex $entry 0]
    set net [sta::find_net $name]
    dict set figures $name $source [expr {[sta::Net_wire_capacitance $net $corner max] * 1e15}]
  }
}

# Hold slack at each of the worst endpoints under the parasitics in place
proc endpoint_slacks {source} {
  global endpoints slacks
  foreach pin $endpoints {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    dict set slacks $pin $source [expr {[get_property $object slack_min] * 1.0}]
  }
}

# The SDC's port budgets count from the mean clock arrival, so it is read
# once the extraction is in
set figures [dict create]
set slacks [dict create]
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(FIT_SDC)
measure extracted
set endpoint_count [expr {[info exists ::env(FIT_ENDPOINTS)] ? $::env(FIT_ENDPOINTS) : 22}]
# Register and port endpoints. Memory inputs have their own floor in the
# clock report, against the macros' typical-only view.
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || ![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    lappend rows [list [get_full_name $pin] [get_property $path slack]]
  }
}
set endpoints [lmap row [lrange [lsort -real -index 1 $rows] 0 [expr {$endpoint_count - 1}]] {lindex $row 0}]
endpoint_slacks extracted

# Tree step: Steiner estimates with the wire RC of the step. The unit RC
# passes give each net's estimated length.
source [file join $script_dir clock_rc.tcl]
estimate_parasitics -placement
measure tree
endpoint_slacks tree
if {[info exists ::env(FIT_TREE_RC)]} {
  source $::env(FIT_TREE_RC)
  estimate_parasitics -placement
  measure tree_new
  endpoint_slacks tree_new
}
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
measure tree_unit

# Global route: every net has its wires, so global_route routes none of
# them (GRT-0014) and the estimate reads the flow's own global route from
# the guides kept in the database
source $::env(LAYER_PARASITICS_FILE)
source [file join $script_dir route_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing
measure route
endpoint_slacks route
if {[info exists ::env(FIT_ROUTE_RC)]} {
  source $::env(FIT_ROUTE_RC)
  estimate_parasitics -global_routing
  measure route_new
  endpoint_slacks route_new
  source $::env(LAYER_PARASITICS_FILE)
}

# One layer at a time at unit capacitance, the rest near zero: each net's
# global-route length on that layer
set tiny 1e-10
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance $tiny -capacitance [expr {$other eq $layer ? 1 : $tiny}]
  }
  estimate_parasitics -global_routing
  measure route_$layer
}
source $::env(LAYER_PARASITICS_FILE)

# Table of every net
set table [file join $::env(REPORTS_DIR) $stem.csv]
set out [open $table w]
set columns {net kind loads vias}
foreach layer $layers {
  lappend columns routed_${layer}_um
}
set sources [dict keys [dict get $figures [lindex $nets 0 0]]]
foreach source $sources {
  lappend columns ${source}_cap_ff
}
puts $out [join $columns ,]
foreach entry $nets {
  lassign $entry name kind loads lengths vias
  set row [list $name $kind $loads $vias]
  foreach layer $layers {
    lappend row [format %.3f [expr {double([dict get $lengths $layer]) / $dbu}]]
  }
  foreach source $sources {
    lappend row [format %.4g [dict get $figures $name $source]]
  }
  puts $out [join $row ,]
}
close $out
utl::info FLW 1022 "Wrote $table."

# Worst endpoints
set table [file join $::env(REPORTS_DIR) ${stem}_endpoints.csv]
set out [open $table w]
set sources [dict keys [dict get $slacks [lindex $endpoints 0]]]
puts $out [join [list endpoint {*}[lmap source $sources {string cat ${source}_ps}]] ,]
foreach pin $endpoints {
  puts $out [join [list $pin {*}[lmap source $sources {format %.2f [dict get $slacks $pin $source]}]] ,]
}
close $out
utl::info FLW 1023 "Wrote $table."
