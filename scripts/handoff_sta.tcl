# OpenSTA sessions on the hand-off views, for scripts/check_handoff.py

set kind $::env(HANDOFF_KIND)
set folder $::env(HANDOFF_DIR)

# The driver reads the lines that start with PHASE, PORT, FIGURE, CHAIN or
# ANNOTATION. It judges warnings only after the first PHASE, since the kit's
# own Liberty files give hundreds.
proc phase {name} {
  puts "PHASE $name"
}

proc read_kit {folder corner} {
  set handle [open $folder/libraries_$corner.txt]
  set files [split [string trim [read $handle]]]
  close $handle
  foreach file $files {
    read_liberty $file
  }
}

proc read_block {folder corner} {
  read_kit $folder $corner
  phase netlist
  read_verilog $folder/dpac.v
  link_design dpac
  phase parasitics
  read_spef $folder/dpac.spef
}

# Constraints of the hand-off SDC without the port delays and without
# uncertainty, so that the figures are those of the block alone. The model
# stands in a top of another name, so current_design goes too. In mode shift
# scan_en is left free, as the models were measured: with it held at 1,
# OpenSTA passes no clock through the clock gates, behind which every chain
# starts and ends.
proc read_environment {sdc mode} {
  set handle [open $sdc]
  set kept {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|current_design)\s} $line]} continue
    if {$mode eq "shift" && [regexp {^\s*set_case_analysis\s} $line]} continue
    lappend kept $line
  }
  close $handle
  set stripped [file join $::env(HANDOFF_SCRATCH) environment.sdc]
  set handle [open $stripped w]
  puts $handle [join $kept \n]
  close $handle
  read_sdc $stripped
  if {$mode eq "shift"} {
    set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
  }
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
}

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Setup and hold of the inputs and clock to output of the outputs that the
# mode's models time, for each edge at the port, in ps from the clock edge at
# the source of the clk driver
proc report_port_figures {label mode} {
  set period [get_property [get_clocks clk] period]
  if {$mode eq "func"} {
    set inputs {in_* rst_n scan_in*}
    set outputs {out_*}
  } else {
    set inputs {scan_in* scan_en}
    set outputs {scan_out*}
  }
  foreach port [get_ports -filter "direction == input" $inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [worst_slack max -${edge}_from $port]
      set hold [worst_slack min -${edge}_from $port]
      if {$setup eq "" || $hold eq ""} {
        puts "FIGURE $label $name missing ${edge}_from"
        continue
      }
      puts [format "FIGURE %s %s setup_%s %.2f" $label $name $edge [expr {$period - $setup}]]
      puts [format "FIGURE %s %s hold_%s %.2f" $label $name $edge [expr {-$hold}]]
    }
  }
  foreach port [get_ports -filter "direction == output" $outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set late [worst_slack max -${edge}_to $port]
      set early [worst_slack min -${edge}_to $port]
      if {$late eq "" || $early eq ""} {
        puts "FIGURE $label $name missing ${edge}_to"
        continue
      }
      puts [format "FIGURE %s %s clock_to_output_max_%s %.2f" $label $name $edge [expr {$period - $late}]]
      puts [format "FIGURE %s %s clock_to_output_min_%s %.2f" $label $name $edge $early]
    }
  }
}

proc constrain_ports {} {
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
}

switch $kind {
  liberty {
    foreach model [split $::env(HANDOFF_MODELS)] {
      phase liberty_$model
      read_liberty $folder/$model.lib
      foreach pin [get_lib_pins $model/dpac/*] {
        puts "PORT $model [get_name $pin] [get_property $pin direction]"
      }
    }
  }

  constraints {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_block $folder $corner

    # An unannotated driver is allowed only on a net without loads
    # (clock-tree dummy loads, unused memory outputs).
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set loaded 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} continue
      incr unannotated
      set net [[sta::find_pin $name] net]
      if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        puts "ANNOTATION missing $name"
        incr loaded
      }
    }
    puts "ANNOTATION $unannotated unannotated drivers, $loaded of them with loads"

    phase constraints
    read_sdc $folder/dpac_$mode.sdc
    phase timing
    puts [format "FIGURE %s %s setup_wns %.2f" $mode $corner [worst_slack max]]
    puts [format "FIGURE %s %s hold_wns %.2f" $mode $corner [worst_slack min]]

    phase chains
    set handle [open $::env(HANDOFF_REGISTERS)]
    set found 0
    set missing 0
    foreach name [split [string trim [read $handle]] \n] {
      if {[sta::find_instance $name] eq "NULL"} {
        puts "CHAIN missing $name"
        incr missing
      } else {
        incr found
      }
    }
    close $handle
    puts "CHAIN $found registers found, $missing missing"

    phase ports
    foreach port [get_ports *] {
      puts "PORT netlist [get_full_name $port] [get_property $port direction]"
    }
  }

  flat -
  model {
    set corner $::env(HANDOFF_CORNER)
    set mode $::env(HANDOFF_MODE)
    read_kit $folder $corner
    if {$kind eq "flat"} {
      phase netlist
      read_verilog $folder/dpac.v
      link_design dpac
    } else {
      phase model
      read_liberty -max $folder/dpac_${mode}_${corner}_max.lib
      read_liberty -min $folder/dpac_${mode}_${corner}_min.lib
      read_verilog $::env(HANDOFF_WRAPPER)
      link_design dpac_top
    }
    phase constraints
    read_environment $folder/dpac_$mode.sdc $mode
    constrain_ports

    # The SPEF comes after the port loads, which OpenSTA would otherwise leave
    # out of the reduced parasitics of the output nets
    if {$kind eq "flat"} {
      phase parasitics
      read_spef $folder/dpac.spef
    }

    # The models hold the block's OCV, so the top counts none on them
    if {$kind eq "model"} {
      set_timing_derate -cell_delay -early 1.0 [get_cells u_dpac]
      set_timing_derate -cell_delay -late 1.0 [get_cells u_dpac]
      set_timing_derate -cell_check -early 1.0 [get_cells u_dpac]
      set_timing_derate -cell_check -late 1.0 [get_cells u_dpac]
    }
    phase timing
    report_port_figures $kind $mode
  }

  default {
    error "unknown HANDOFF_KIND $kind"
  }
}
phase end
