# Whole-block route of the nets in changed, then fill, and the database as
# 5_eco.odb with the list of nets routed again for check_eco.tcl

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set shown [lmap net [lrange $changed 0 11] {$net getName}]
if {[llength $changed] > 12} {
  lappend shown ...
}
utl::info FLW 988 "[llength $buffers] cells placed, [llength $changed] nets to route: [join $shown {, }]."
global_route -end_incremental

# Route in the whole block. The router's incremental mode still builds each
# of its regions with every net that crosses it, so this takes about as much
# as the block's first detailed route (24 GB and 70 minutes). It may also
# move neighbouring wires and clock trunks, which check_eco.tcl compares
# afterwards. A pin that loses its access points stops the router (DRT-1231),
# also on nets that were not changed. Their wires go too, and the route
# starts again.
set report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete -force $report
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} "$log\n$message"]
  if {$attempt == 3 || [llength $pins] == 0} {
    error $message
  }
  foreach {line name} $pins {
    set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
    utl::warn FLW 989 "No access to pin $name: net [$net getName] is routed again."
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$net ni $changed} {
      lappend changed $net
    }
  }
}

# The router's final markers in the whole block; check_eco.tcl fails on any
# of them on a changed net or cell. The router writes no report when it
# ends clean, so its own last count decides whether a missing one is empty.
if {![file exists $report]} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $log]
  if {[llength $counts] == 0 || [lindex $counts end] != 0} {
    utl::error FLW 1011 "The router wrote no marker report ($report) and did not end clean."
  }
  close [open $report w]
}
set file [open $report]
set left [regexp -all -line {^\s*violation type:} [read $file]]
close $file
utl::info FLW 1008 "Routed in the whole block in $attempt attempts, $::env(NUM_CORES) threads:\
  the router left $left markers, see $report."

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb

# Nets routed again, for the rule check
set file [open $::env(RESULTS_DIR)/5_eco_routed.txt w]
foreach net $changed {
  puts $file [$net getName]
}
close $file
