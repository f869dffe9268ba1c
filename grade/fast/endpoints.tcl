# Failing (or nearly failing) setup endpoints of one stage at SS, by unit and stage, and each FFT
# butterfly's feedback loop through its delay line (end of the line to its head)
#   ENDPOINTS_STAGE       database and SDC name in RESULTS_DIR (3_place, 4_cts, 5_1_grt, ...)
#   ENDPOINTS_SLACK       endpoints under this slack (ps) are listed, default 0 (failing)
#   ENDPOINTS_PARASITICS  placement (default), global_routing, or none (ideal wires,
#                         for the synthesized netlist in the floorplan database)
# Writes REPORTS_DIR/<stage>_endpoints.csv (one row per failing endpoint) and
# prints the tables. Run with CORNERS=slow.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ENDPOINTS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(LAYER_PARASITICS_FILE)
set parasitics [expr {[info exists ::env(ENDPOINTS_PARASITICS)] ? $::env(ENDPOINTS_PARASITICS) : "placement"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  none {}
  default { utl::error FLW 1110 "Unknown ENDPOINTS_PARASITICS $parasitics." }
}
set period [get_property [get_clocks clk] period]
puts "stage $stage, parasitics $parasitics, clock period [format %.0f $period] ps"
puts "setup WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

# Unit and stage of a pin: the first level of the hierarchy, and the register's
# name without its bit indices and Yosys's cell suffix
proc unit_stage {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] == 1} {
    regsub {\[[0-9]+\]$} $pin_name {} port
    return [list ports $port]
  }
  set unit [lindex $parts 0]
  set register [join [lrange $parts 1 end-1] /]
  regsub {\$_.*$} $register {} register
  regsub -all {\\} $register {} register
  regsub {(\[[0-9]+\])+$} $register {} register
  if {$register eq {}} { set register [lindex $parts end-1] }
  return [list $unit $register]
}

set slack_max [expr {[info exists ::env(ENDPOINTS_SLACK)] ? $::env(ENDPOINTS_SLACK) : 0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set csv [open $::env(REPORTS_DIR)/${stage}_endpoints.csv w]
puts $csv "endpoint,startpoint,slack_ps,unit,stage,start_unit,start_stage"
set groups [dict create]
set units [dict create]
foreach path_end $ends {
  set end_pin [get_full_name [get_property $path_end endpoint]]
  set start_pin [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  lassign [unit_stage $end_pin] unit register
  lassign [unit_stage $start_pin] start_unit start_register
  puts $csv "$end_pin,$start_pin,[format %.1f $slack],$unit,$register,$start_unit,$start_register"
  set key [list $unit $register]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack "$start_unit/$start_register"]
  }
  lassign [dict get $groups $key] count worst start
  if {$slack < $worst} { set worst $slack; set start "$start_unit/$start_register" }
  dict set groups $key [list [expr {$count + 1}] $worst $start]
  if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack] }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
close $csv
puts "endpoints under [format %.0f $slack_max] ps of slack: [llength $ends]"
puts "\nby unit: unit, endpoints, worst slack (ps)"
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] count worst
  puts [format "  %-16s %6d %8.1f" $unit $count $worst]
}
puts "\nby unit and stage: unit, stage (register), endpoints, worst slack (ps), start of the worst path"
set rows {}
dict for {key value} $groups { lappend rows [concat $key $value] }
foreach row [lsort -real -index 3 $rows] {
  lassign $row unit register count worst start
  puts [format "  %-14s %-44s %5d %8.1f  from %s" $unit $register $count $worst $start]
}

# Butterfly feedback: from the end of each delay line to its head
puts "\nbutterfly feedback (delay line end to head): instance, span, worst slack (ps), data arrival (ps)"
set spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_fft_[a-z_]+/g_[a-z]+\.u_span_([0-9]+))/(delay|a)_re} [$inst getName] -> prefix span]} {
    dict set spans $prefix $span
  }
}
dict for {prefix span} $spans {
  set last [expr {$span - 1}]
  # Brackets in these patterns are literal: delay_re[LAST][bit]
  set from {}
  set to {}
  # A line of one word is the register a_re/a_im itself, fed back to its own input
  foreach part {re im} {
    if {$span == 1} {
      lappend from {*}[get_pins -quiet "$prefix/a_${part}\[*/CLK"]
      lappend to {*}[get_pins -quiet "$prefix/a_${part}\[*/D"]
    } else {
      lappend from {*}[get_pins -quiet "$prefix/delay_${part}\[$last\]\[*/CLK"]
      lappend to {*}[get_pins -quiet "$prefix/delay_${part}\[0\]\[*/D"]
    }
  }
  if {[llength $from] == 0 || [llength $to] == 0} {
    utl::error FLW 1111 "No delay line registers found for $prefix."
  }
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 1112 "No timed path from the end to the head of $prefix's delay line."
  }
  set path_end [lindex $paths 0]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  puts [format "  %-44s %3d %8.1f %8.1f" $prefix $span [get_property $path_end slack] $arrival]
}
