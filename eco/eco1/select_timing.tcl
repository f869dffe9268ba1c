# Setup at SS of the encode unit's stage-20 sum after ECO 1, with its site
# select, on the final database and its extraction

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_sdc $::env(ECO1_SDC)
set_propagated_clock [all_clocks]

# Slack and endpoint of the worst path to the pins, one pin at a time. A
# later search frees the path ends of the one before, so only numbers and
# names are kept.
proc worst {pins args} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay max -group_path_count 1 {*}$args -to $pin] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1130 "No path for $args."
  }
  return $worst
}

# Stage-20 sum registers
set sum {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first {u_encode/pad\[20\]} [$inst getName]] == 0} {
    set pin [sta::find_pin "[$inst getName]/D"]
    if {$pin eq "NULL"} {
      utl::error FLW 1130 "No timing pin [$inst getName]/D."
    }
    lappend sum $pin
  }
}
if {[llength $sum] == 0} {
  utl::error FLW 1130 "No stage-20 sum registers."
}
set all [worst $sum]
set site [sta::find_pin {u_encode/difference_site$_DFF_P_/QN}]
set inverter [sta::find_pin u_encode/eco1_cell_1/Y]
if {$site eq "NULL" || $inverter eq "NULL"} {
  utl::error FLW 1130 "No site register or no inverter after it."
}
set select [worst $sum -through $site]
set inverted [worst $sum -through $inverter]
foreach {label worst} [list "stage-20 sum, every path" $all "through the site register" $select \
    "through the site register's inverter" $inverted] {
  puts [format "ECO1 select: %-40s slack %7.1f ps at %s" $label {*}$worst]
}
puts "ECO1 select: [llength $sum] stage-20 sum registers"
report_checks -path_delay max -through $site -to [sta::find_pin [lindex $select 1]] -format full_clock_expanded
