# Hand-off views of the routed block at one corner (HANDOFF_CORNER), in a
# session with only that corner's libraries loaded: a Liberty timing model in
# the functional mode, and at the slow corner also the abstract LEF and the
# netlist. With both corners loaded, the fast model would take the slow
# clock-to-output delays.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set model_sdc $::env(OBJECTS_DIR)/handoff_model_$corner
file mkdir $model_sdc

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model is written from the functional SDC without the port drivers and
# loads: write_timing_model would count the clock port's driving cell into
# every arc, and the integrator's top gives its own drivers and loads.
proc strip_port_environment {source target replacements} {
  set in [open $source]
  set text [read $in]
  close $in
  set kept {}
  set dropped 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
      incr dropped
      continue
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

set dropped [strip_port_environment constraints/dpac_common.sdc $model_sdc/dpac_common.sdc {}]
if {$dropped == 0} {
  utl::error FLW 970 "constraints/dpac_common.sdc: no driving cell or load found to leave out."
}
strip_port_environment constraints/dpac_func.sdc $model_sdc/dpac_func.sdc \
  [list constraints/dpac_common.sdc $model_sdc/dpac_common.sdc]
read_sdc $model_sdc/dpac_func.sdc
set_propagated_clock [all_clocks]

# The model holds the block's own clock latency: no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dpac_$corner -cell_name dpac $out/dpac_$corner.lib
utl::info FLW 971 "Wrote $out/dpac_$corner.lib."

# Kit libraries of this corner, for whoever reads the views back
set handle [open $out/libraries_$corner.txt w]
puts $handle [join $::env([string toupper $corner]_LIB_FILES) \n]
close $handle

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/dpac.lef

  # Fill, decap and tap cells have no timing view, and the layout holds them
  write_verilog -remove_cells [find_physical_only_masters] $out/dpac.v
  utl::info FLW 972 "Wrote $out/dpac.lef and $out/dpac.v."
}
