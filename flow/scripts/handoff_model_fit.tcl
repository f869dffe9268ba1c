# Capacitance of the models' clock pin, fitted to the flat block (OpenSTA)
#
# The top's driver sees the model's clk pin as a lumped load, whereas in the
# flat block it drives the clock net's wire, whose resistance hides part of its
# capacitance. With the net's whole capacitance on the pin, the clock reaches
# the model about 4 ps late at SS, so setup and the earliest output read
# optimistic. The pin therefore gets a range: the largest capacitance at which
# no early arc (setup, earliest output) is optimistic, and the smallest at which
# no late arc (hold, latest output) is, both with the stated drivers and loads
# against the flat figures that handoff_model.tcl wrote.

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_FIT_DIR)
set models [list $out/dpac_${mode}_${corner}_max.lib $out/dpac_${mode}_${corner}_min.lib]

set handle [open $out/libraries_$corner.txt]
foreach file [split [string trim [read $handle]]] {
  read_liberty $file
}
close $handle
read_liberty -max [lindex $models 0]
read_liberty -min [lindex $models 1]
read_verilog $work/top.v
link_design dpac_top

# The flat session's constraints and port environment, arcs from the pins
read_sdc $work/dpac_$mode.sdc
read_sdc $work/ports.sdc
if {$mode eq "shift"} {
  set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set period [get_property [get_clocks clk] period]

# The block's OCV is in the models
foreach kind {cell_delay cell_check} {
  foreach side {early late} {
    set_timing_derate -$kind -$side 1.0 [get_cells u_dpac]
  }
}

set flat [dict create]
set handle [open $work/flat.txt]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line port figure value
  dict set flat [list $port $figure] $value
}
close $handle

proc worst_slack {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

# Least pessimism of the model against the flat block, in ps, among the early
# or the late arcs
proc least_pessimism {side} {
  global flat period
  set least {}
  dict for {key value} $flat {
    lassign $key port figure
    regexp {^(.*)_(rise|fall)$} $figure -> kind edge
    switch $kind {
      setup {
        if {$side ne "early"} continue
        set model [expr {$period - [worst_slack max -${edge}_from [get_ports $port]]}]
        set pessimism [expr {$model - $value}]
      }
      clock_to_output_min {
        if {$side ne "early"} continue
        set model [worst_slack min -${edge}_to [get_ports $port]]
        set pessimism [expr {$value - $model}]
      }
      hold {
        if {$side ne "late"} continue
        set model [expr {-[worst_slack min -${edge}_from [get_ports $port]]}]
        set pessimism [expr {$model - $value}]
      }
      clock_to_output_max {
        if {$side ne "late"} continue
        set model [expr {$period - [worst_slack max -${edge}_to [get_ports $port]]}]
        set pessimism [expr {$model - $value}]
      }
    }
    if {$least eq "" || $pessimism < $least} {
      set least $pessimism
    }
  }
  return $least
}

# The load on the top's clock net stands in for the pin's capacitance. Early
# arcs lose pessimism as it grows and late arcs gain it.
set clock_net [get_nets clk]
proc pessimism_at {side capacitance} {
  set_load $capacitance $::clock_net
  return [least_pessimism $side]
}

set highest 100.0
set fitted {}
foreach side {early late} {
  set low 0.0
  set high $highest
  set at_low [pessimism_at $side $low]
  set at_high [pessimism_at $side $high]
  if {($side eq "early" && $at_low < 0) || ($side eq "late" && $at_high < 0)} {
    puts "Error: no clock pin capacitance keeps the $side arcs of mode $mode at $corner pessimistic\
      ($at_low ps at $low fF, $at_high ps at $high fF)."
    exit 1
  }
  while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    set safe [expr {[pessimism_at $side $middle] >= 0}]
    if {($side eq "early") == $safe} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set value [expr {$side eq "early" ? $low : $high}]
  dict set fitted $side $value
  puts [format "FIT %s %s %s: %.3f fF, least pessimism %.2f ps" $mode $corner $side $value \
    [pessimism_at $side $value]]
}

# Early analysis reads the lower end of the range and late analysis the upper
set lower [expr {min([dict get $fitted early], [dict get $fitted late])}]
set upper [expr {max([dict get $fitted early], [dict get $fitted late])}]
foreach model $models {
  set handle [open $model]
  set text [read $handle]
  close $handle
  set pin {(pin \("clk"\) \{\n\s*direction : input;\n\s*clock : true;\n)}
  set count [regsub "$pin\\s*capacitance : 0;\\n\\s*rise_capacitance_range \\(0, 0\\);\\n\\s*fall_capacitance_range \\(0, 0\\);\\n" \
    $text [format "\\1      capacitance : %.3f;\n      rise_capacitance_range (%.3f, %.3f);\n      fall_capacitance_range (%.3f, %.3f);\n" \
    $upper $lower $upper $lower $upper] text]
  if {$count != 1} {
    puts "Error: $model has no clock pin to fit."
    exit 1
  }
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
  puts [format "Wrote %s: clk capacitance %.3f to %.3f fF." $model $lower $upper]
}
