# Liberty models of one mode (HANDOFF_MODE) at one corner (HANDOFF_CORNER),
# measured on the routed block timed flat with the sign-off derates

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set spef $::env(HANDOFF_SPEF)
set database $::env(RESULTS_DIR)/6_final.odb
# Folder of the mode constraints: constraints, or a grade's own folder
set constraints [expr {[info exists ::env(HANDOFF_CONSTRAINTS)] ? $::env(HANDOFF_CONSTRAINTS) : "constraints"}]

read_db $database
read_spef $spef

# Kit libraries of this corner, for whoever reads the views back
set handle [open $out/libraries_$corner.txt w]
puts $handle [join $::env([string toupper $corner]_LIB_FILES) \n]
close $handle

# Mode constraints without port drivers and loads
# The arcs count from the model's pins, and the top adds its own drivers and
# loads. The derates stay, so the arcs carry the block's OCV.
set model_sdc $::env(OBJECTS_DIR)/handoff_model_${mode}_$corner
file mkdir $model_sdc

# The port drivers and loads go to a file of their own, with the port lists
# that they use, for the fit of the clock pin below.
proc copy_constraints {source target replacements} {
  set in [open $source]
  set text [read $in]
  close $in
  set kept {}
  set dropped {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load|set_case_analysis)\s} $line]} {
      lappend dropped [lindex $line 0]
      lappend ::port_environment $line
      continue
    }
    if {[regexp {^\s*set (data_inputs|data_outputs) } $line]} {
      lappend ::port_environment $line
    }
    foreach {from to} $replacements {
      set line [string map [list $from $to] $line]
    }
    lappend kept $line
  }
  set handle [open $target w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  return $dropped
}

set port_environment {}
set dropped [copy_constraints constraints/dpac_common.sdc $model_sdc/dpac_common.sdc {}]
if {"set_driving_cell" ni $dropped || "set_load" ni $dropped} {
  utl::error FLW 980 "constraints/dpac_common.sdc: no driving cell or load found to leave out."
}
set dropped [copy_constraints $constraints/dpac_$mode.sdc $model_sdc/dpac_$mode.sdc \
  [list constraints/dpac_common.sdc $model_sdc/dpac_common.sdc]]
if {"set_case_analysis" ni $dropped} {
  utl::error FLW 981 "$constraints/dpac_$mode.sdc: no case analysis on scan_en found."
}
read_sdc $model_sdc/dpac_$mode.sdc
set handle [open $model_sdc/ports.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $port_environment {set_case_analysis}] \n]
close $handle

# Scan enable
# In mode func, scan_en is held at 0 as the mode SDC does. In mode shift it is
# left free: with scan_en held at 1, OpenSTA passes no clock edge through the
# clock gates, and the first and last register of every chain sits behind a
# gate. Left free, the gates pass the clock as they do in shift, and scan_en
# gets its own setup and hold arcs at the shift clock. Its path through the
# scan-out gates is a mode change, not a shift path.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set inputs [get_ports {in_* rst_n scan_in*}]
  set outputs [get_ports {out_*}]
} else {
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
  set inputs [get_ports {scan_in* scan_en}]
  set outputs [get_ports {scan_out*}]
}

# Arcs from an ideal edge at the pins
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set period [get_property [get_clocks clk] period]

# Table indices: transition in ps, load in fF
set clock_slews {5 10 20 40 80 160}
set data_slews {5 10 20 40 80 160}
set loads {1 2.5 5 10 20 40}

# Worst slack of each start or end port. One search serves all ports, since a
# search from one port costs about as much as one from all of them, and no
# register takes data from two ports, so the worst path of every endpoint is
# enough. scan_en reaches every scan flop and clock gate, so it has a search of
# its own that keeps only its worst path.
proc port_slacks {side end args} {
  set slacks [dict create]
  set names [port_names [lindex $args end]]
  set filter [lrange $args 0 end-1]
  set searches {}
  set narrow [lsearch -all -inline -exact -not $names scan_en]
  if {[llength $narrow]} {
    lappend searches [list 100000 [get_ports $narrow]]
  }
  if {"scan_en" in $names} {
    lappend searches [list 1 [get_ports scan_en]]
  }
  foreach search $searches {
    lassign $search count group
    foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
                    {*}$filter $group] {
      set port [get_full_name [get_property $path $end]]
      set slack [get_property $path slack]
      if {![dict exists $slacks $port] || $slack < [dict get $slacks $port]} {
        dict set slacks $port $slack
      }
    }
  }
  return $slacks
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Capacitance of each input net, pins and wire, for the top's driver, in fF
proc net_capacitance {port} {
  set net [get_nets [get_full_name $port]]
  set range {}
  foreach bound {min max} {
    lappend range [expr {[$net capacitance [sta::cmd_scene] $bound] * 1e15}]
  }
  return $range
}

set clock_pins [all_registers -clock_pins]
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    }
  }
}

# Inputs and clock tree
# For every clock slew: setup and hold of each input at each input slew, both
# edges, and the earliest and latest arrival at a clock pin
set figures [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports clk]

  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach edge {rise fall} {
      set setup [port_slacks max startpoint -${edge}_from $inputs]
      set hold [port_slacks min startpoint -${edge}_from $inputs]
      foreach port [port_names $inputs] {
        if {![dict exists $setup $port] || ![dict exists $hold $port]} {
          utl::error FLW 983 "Mode $mode: no path from $port ($edge)."
        }
        dict lappend figures [list setup $port $edge] [expr {$period - [dict get $setup $port]}]
        dict lappend figures [list hold $port $edge] [expr {-[dict get $hold $port]}]
      }
    }
  }

  foreach edge {rise fall} {
    set earliest {}
    set latest {}
    foreach pin $clock_pins {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {$early eq "" || $late eq ""} continue
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
    dict lappend figures [list tree_min clk $edge] $earliest
    dict lappend figures [list tree_max clk $edge] $latest
  }
  utl::info FLW 985 "Mode $mode, $corner: inputs measured at clock slew $clock_slew ps."
}

# Outputs
# Early and late clock to output and the output slew, for every load and
# clock slew. OpenSTA keeps the reduced parasitics of a net from before a
# change of its port load, so the SPEF is read again after every set_load.
set output_figures [dict create]
foreach load $loads {
  set_load $load $outputs
  read_spef $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    foreach edge {rise fall} {
      set late [port_slacks max endpoint -${edge}_to $outputs]
      set early [port_slacks min endpoint -${edge}_to $outputs]
      foreach port [port_names $outputs] {
        if {![dict exists $late $port] || ![dict exists $early $port]} {
          utl::error FLW 984 "Mode $mode: no path to $port ($edge)."
        }
        set point [list $clock_slew $load]
        dict set output_figures [list late $port $edge {*}$point] [expr {$period - [dict get $late $port]}]
        dict set output_figures [list early $port $edge {*}$point] [dict get $early $port]
        dict set output_figures [list late_slew $port $edge {*}$point] \
          [get_property [get_ports $port] slew_max_$edge]
        dict set output_figures [list early_slew $port $edge {*}$point] \
          [get_property [get_ports $port] slew_min_$edge]
      }
    }
  }
  utl::info FLW 988 "Mode $mode, $corner: outputs measured at $load fF."
}
foreach port [port_names $outputs] {
  foreach edge {rise fall} {
    foreach kind {late early late_slew early_slew} {
      foreach clock_slew $clock_slews {
        foreach load $loads {
          dict lappend figures [list $kind $port $edge] \
            [dict get $output_figures [list $kind $port $edge $clock_slew $load]]
        }
      }
    }
  }
}

# Liberty text
proc numbers {values} {
  set text {}
  foreach value $values {
    lappend text [format %.3f $value]
  }
  return [join $text ", "]
}

# Rows of a table, one for each clock slew, from measurements taken with the
# clock slew in the outer loop
proc rows {values width} {
  set rows {}
  for {set start 0} {$start < [llength $values]} {incr start $width} {
    lappend rows "\"[numbers [lrange $values $start [expr {$start + $width - 1}]]]\""
  }
  return [join $rows ", \\\n            "]
}

proc table {name template values width} {
  return "        $name ($template) {\n          values ([rows $values $width]);\n        }\n"
}

proc input_pin {port figures} {
  global data_slews
  lassign [net_capacitance [get_ports $port]] low high
  set text "      pin (\"$port\") {\n        direction : input;\n"
  append text [format "        capacitance : %.3f;\n" $high]
  append text [format "        rise_capacitance_range (%.3f, %.3f);\n" $low $high]
  append text [format "        fall_capacitance_range (%.3f, %.3f);\n" $low $high]
  foreach check {setup hold} {
    append text "        timing () {\n          related_pin : \"clk\";\n"
    append text "          timing_type : ${check}_rising;\n"
    foreach edge {rise fall} {
      append text [string map {"        " "          "} \
        [table ${edge}_constraint check [dict get $figures [list $check $port $edge]] [llength $data_slews]]]
    }
    append text "        }\n"
  }
  append text "      }\n"
  return $text
}

proc output_pin {port figures side} {
  global loads
  set text "      pin (\"$port\") {\n        direction : output;\n"
  append text "        timing () {\n          related_pin : \"clk\";\n          timing_type : rising_edge;\n"
  foreach edge {rise fall} {
    append text [string map {"        " "          "} \
      [table cell_$edge delay [dict get $figures [list $side $port $edge]] [llength $loads]]]
    append text [string map {"        " "          "} \
      [table ${edge}_transition delay [dict get $figures [list ${side}_slew $port $edge]] [llength $loads]]]
  }
  append text "        }\n      }\n"
  return $text
}

proc bus_groups {ports} {
  set buses [dict create]
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  return $buses
}

set source_name [string map [list "[pwd]/" ""] $database]
set spef_name [string map [list "[pwd]/" ""] $spef]
set input_names [port_names $inputs]
set output_names [port_names $outputs]
set all_names [port_names [get_ports -filter "direction == input || direction == output" *]]
set buses [bus_groups $all_names]

foreach side {late early} {
  set bound [dict get {late max early min} $side]
  set library dpac_${mode}_${corner}_$bound
  set path $out/$library.lib

  set text "/* Timing model of dpac, mode $mode, corner $corner, $side (-$bound) arcs.\n"
  append text "   Generated by flow/scripts/handoff_model.tcl from $source_name\n"
  append text "   with $spef_name. Do not edit.\n"
  append text "   Measured flat with the sign-off derates (5% on cells and nets, 10% on the\n"
  append text "   memories) from an ideal edge at the pins, so the block's OCV is in every\n"
  append text "   arc and the top sets derate 1.0 on this cell. The capacitance of clk is\n"
  append text "   fitted to the flat block with its stated driver by handoff_model_fit.tcl.\n"
  append text "   Read with its twin:\n"
  append text "   read_liberty -max dpac_${mode}_${corner}_max.lib\n"
  append text "   read_liberty -min dpac_${mode}_${corner}_min.lib */\n"
  append text "library ($library) {\n"
  append text "  delay_model : table_lookup;\n"
  append text "  time_unit : \"1ps\";\n"
  append text "  capacitive_load_unit (1, ff);\n"
  append text "  voltage_unit : \"1V\";\n"
  append text "  current_unit : \"1mA\";\n"
  append text "  pulling_resistance_unit : \"1kohm\";\n"
  append text "  leakage_power_unit : \"1pW\";\n"
  foreach item {input_threshold_pct output_threshold_pct} {
    append text "  ${item}_rise : 50;\n  ${item}_fall : 50;\n"
  }
  append text "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
  append text "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
  append text "  slew_derate_from_library : 1.0;\n"
  append text [format "  nom_voltage : %s;\n" [dict get {slow 0.63 fast 0.77} $corner]]
  append text [format "  nom_temperature : %s;\n" [dict get {slow 100 fast 0} $corner]]
  append text "  nom_process : 1;\n\n"

  append text "  lu_table_template (check) {\n"
  append text "    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n"
  append text "    index_1 (\"[numbers $clock_slews]\");\n    index_2 (\"[numbers $data_slews]\");\n  }\n"
  append text "  lu_table_template (delay) {\n"
  append text "    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
  append text "    index_1 (\"[numbers $clock_slews]\");\n    index_2 (\"[numbers $loads]\");\n  }\n"
  append text "  lu_table_template (tree) {\n    variable_1 : input_net_transition;\n"
  append text "    index_1 (\"[numbers $clock_slews]\");\n  }\n"
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    append text "  type (${bus}_bus) {\n    base_type : array;\n    data_type : bit;\n"
    append text "    bit_width : [llength $bits];\n    bit_from : [lindex $bits end];\n"
    append text "    bit_to : [lindex $bits 0];\n    downto : true;\n  }\n"
  }

  append text "\n  cell (dpac) {\n    interface_timing : true;\n"
  append text "    pin (\"clk\") {\n      direction : input;\n      clock : true;\n"
  append text "      capacitance : 0;\n"
  append text "      rise_capacitance_range (0, 0);\n"
  append text "      fall_capacitance_range (0, 0);\n"
  foreach bound_name {min max} {
    append text "      timing () {\n        timing_sense : positive_unate;\n"
    append text "        timing_type : ${bound_name}_clock_tree_path;\n"
    foreach edge {rise fall} {
      append text [table cell_$edge tree [dict get $figures [list tree_$bound_name clk $edge]] \
        [llength $clock_slews]]
    }
    append text "      }\n"
  }
  append text "    }\n"

  # Single-bit ports, then buses
  set done {}
  foreach port $all_names {
    if {$port eq "clk" || [regexp {\[} $port]} continue
    set direction [get_property [get_ports $port] direction]
    if {$port in $input_names} {
      append text [input_pin $port $figures]
    } elseif {$port in $output_names} {
      append text [output_pin $port $figures $side]
    } else {
      append text "      pin (\"$port\") {\n        direction : $direction;\n      }\n"
    }
  }
  dict for {bus bits} $buses {
    set direction [get_property [get_ports ${bus}\[[lindex $bits 0]\]] direction]
    append text "    bus (\"$bus\") {\n      bus_type : ${bus}_bus;\n      direction : $direction;\n"
    foreach bit [lsort -integer -decreasing $bits] {
      set port "$bus\[$bit\]"
      if {$port in $input_names} {
        append text [input_pin $port $figures]
      } elseif {$port in $output_names} {
        append text [output_pin $port $figures $side]
      } else {
        append text "      pin (\"$port\") {\n        direction : $direction;\n      }\n"
      }
    }
    append text "    }\n"
  }
  append text "  }\n}\n"

  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 986 "Wrote $path."
}

# Flat figures with the stated port drivers and loads, and a top that holds
# the model, for the fit of the clock pin's capacitance
read_sdc $model_sdc/ports.sdc
read_spef $spef
set handle [open $model_sdc/flat.txt w]
foreach edge {rise fall} {
  set setup [port_slacks max startpoint -${edge}_from $inputs]
  set hold [port_slacks min startpoint -${edge}_from $inputs]
  set late [port_slacks max endpoint -${edge}_to $outputs]
  set early [port_slacks min endpoint -${edge}_to $outputs]
  foreach port $input_names {
    puts $handle [format "%s setup_%s %.3f" $port $edge [expr {$period - [dict get $setup $port]}]]
    puts $handle [format "%s hold_%s %.3f" $port $edge [expr {-[dict get $hold $port]}]]
  }
  foreach port $output_names {
    puts $handle [format "%s clock_to_output_max_%s %.3f" $port $edge [expr {$period - [dict get $late $port]}]]
    puts $handle [format "%s clock_to_output_min_%s %.3f" $port $edge [dict get $early $port]]
  }
}
close $handle

set declarations {}
set connections {}
set names {}
foreach port $all_names {
  if {[regexp {\[} $port]} continue
  lappend names $port
  lappend declarations "  [get_property [get_ports $port] direction] $port;"
  lappend connections ".$port\($port\)"
}
dict for {bus bits} $buses {
  set bits [lsort -integer $bits]
  set direction [get_property [get_ports ${bus}\[[lindex $bits 0]\]] direction]
  lappend names $bus
  lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
  lappend connections ".$bus\($bus\)"
}
set handle [open $model_sdc/top.v w]
puts $handle "module dpac_top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  dpac u_dpac ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
utl::info FLW 987 "Wrote the flat figures and the top for the fit in $model_sdc."
