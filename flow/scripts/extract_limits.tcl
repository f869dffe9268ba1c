# Extraction of a routed database, with its slew, capacitance and slack at each corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)

# Extraction reorders every net's wires and drops the router's patches. A
# detailed route on such a database routes most of the design again, so this
# session writes the SPEF and the list of failing nets, never the database.
# With ECO_SPEF_READ it times an extraction made before.
if {![env_var_exists_and_non_empty ECO_SPEF_READ]} {
  define_process_corner -ext_model_index 0 X
  source [file join [file dirname [info script]] extraction_rc.tcl]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Pins of a check at one corner, worst first: {pin limit value}
proc check_pins {check corner args} {
  sta::redirect_string_begin
  report_check_types $check -scenes $corner -no_line_splits {*}$args
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((VIOLATED|MET)\)$} $line -> pin limit value]} {
      lappend found [list $pin $limit $value]
    }
  }
  if {[llength $found] == 0 && [regexp {\((VIOLATED|MET)\)} $text]} {
    utl::error FLW 976 "Cannot read the $check report at $corner."
  }
  return $found
}

set failing {}
foreach corner $::env(CORNERS) {
  report_check_types -max_slew -max_capacitance -violators -scenes $corner -no_line_splits
  set slews [check_pins -max_slew $corner -violators]
  set caps [check_pins -max_capacitance $corner -violators]
  foreach violation [concat $slews $caps] {
    set name [lindex $violation 0]
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
      set net [get_full_name [get_nets -of_objects $pin]]
    } else {
      set net [[[ord::get_db_block] findBTerm $name] getNet] getName]
    }
    if {$net ni $failing} {
      lappend failing $net
    }
  }
  lassign [lindex [check_pins -max_slew $corner] 0] pin limit worst
  utl::info FLW 977 "$corner: [llength $slews] pins over the slew limit (worst $worst ps at $pin,\
    limit $limit ps), [llength $caps] over the capacitance limit; setup WNS\
    [format %.1f [sta::worst_slack -corner $corner -max]] ps, hold WNS\
    [format %.1f [sta::worst_slack -corner $corner -min]] ps."
}

set list [open $::env(RESULTS_DIR)/$::env(ECO_NETS) w]
foreach net $failing {
  puts $list $net
}
close $list
if {[llength $failing]} {
  utl::warn FLW 978 "Nets with a pin over a limit ([llength $failing]): [join $failing {, }]."
}
