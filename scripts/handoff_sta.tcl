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
# stands in a top of another name, so current_design goes too.
proc read_environment {sdc drivers} {
  set handle [open $sdc]
  set kept {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|current_design)\s} $line]} continue
    if {!$drivers && [regexp {^\s*set_driving_cell\s} $line]} continue
    lappend kept $line
  }
  close $handle
  set stripped [file join $::env(HANDOFF_SCRATCH) environment.sdc]
  set handle [open $stripped w]
  puts $handle [join $kept \n]
  close $handle
  read_sdc $stripped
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

# Setup and hold of west inputs, and clock to output of east outputs, in ps
# from the clock edge at the source of the clk driver
set west_inputs {in_valid in_tile_start in_packet in_data[0] in_data[11] in_data[12] in_data[23]}
proc report_port_figures {label} {
  set period [get_property [get_clocks clk] period]
  foreach port $::west_inputs {
    set setup [worst_slack max -from [get_ports $port]]
    set hold [worst_slack min -from [get_ports $port]]
    if {$setup eq "" || $hold eq ""} {
      puts "FIGURE $label $port missing"
      continue
    }
    puts [format "FIGURE %s %s setup %.2f" $label $port [expr {$period - $setup}]]
    puts [format "FIGURE %s %s hold %.2f" $label $port [expr {-$hold}]]
  }
  set east_outputs {}
  foreach port [get_ports {out_valid out_line_* out_phase*}] {
    lappend east_outputs [get_full_name $port]
  }
  foreach port [lsort $east_outputs] {
    set late [worst_slack max -to [get_ports $port]]
    set early [worst_slack min -to [get_ports $port]]
    if {$late eq "" || $early eq ""} {
      puts "FIGURE $label $port missing"
      continue
    }
    puts [format "FIGURE %s %s clock_to_output_max %.2f" $label $port [expr {$period - $late}]]
    puts [format "FIGURE %s %s clock_to_output_min %.2f" $label $port $early]
  }
}

proc constrain_ports {} {
  set_input_delay 0 -clock clk [get_ports {in_* rst_n scan_in*}]
  set_output_delay 0 -clock clk [get_ports {out_* scan_out*}]
}

switch $kind {
  liberty {
    foreach corner {slow fast} {
      phase liberty_$corner
      read_liberty $folder/dpac_$corner.lib
      foreach pin [get_lib_pins dpac_$corner/dpac/*] {
        puts "PORT liberty_$corner [get_name $pin] [get_property $pin direction]"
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
    set drivers [expr {![info exists ::env(HANDOFF_DRIVERS)] || $::env(HANDOFF_DRIVERS)}]
    if {$kind eq "flat"} {
      read_block $folder $corner
    } else {
      read_kit $folder $corner
      phase model
      read_liberty $folder/dpac_$corner.lib
      read_verilog $::env(HANDOFF_WRAPPER)
      link_design dpac_top
    }
    phase constraints
    read_environment $folder/dpac_func.sdc $drivers
    constrain_ports
    phase timing
    if {$drivers} {
      report_port_figures ${kind}_ocv
      unset_timing_derate
      report_port_figures ${kind}_nominal
    } else {
      unset_timing_derate
      report_port_figures ${kind}_ideal
    }
  }

  default {
    error "unknown HANDOFF_KIND $kind"
  }
}
phase end
