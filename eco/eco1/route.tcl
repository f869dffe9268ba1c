# ECO 1's route, sourced at the end of layout.tcl inside its incremental
# global route: every signal net of the block is routed again on its guide.
#
# The ECO stage's method (eco_route.tcl: the changed nets' wires go and the
# router's incremental mode runs in the whole block) stopped on the full
# outline in its third pass with pins that had lost their access points
# (DRT-1231, on nets that the ECO had not changed), and the stage's retry in
# the same session ended at 192 markers (run eco1-layout). Here the changed
# nets get new guides from the incremental global route, every other net keeps
# the guide that the database holds from the base's global route, every
# signal wire goes, and the router runs once as in the flow's detailed route,
# with the same limit of passes. That costs a full detailed route (about
# 23 GB and 40 minutes on the full outline), so a layout run must run alone.
# Input: changed (nets whose pins changed), buffers (cells placed).
# Output: 5_eco.odb, 5_eco_routed.txt (every net routed, for check_route.tcl)
# and the router's report 5_eco_drc.rpt.

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 988 "[llength $buffers] cells placed, [llength $changed] nets with changed pins."
global_route -end_incremental

# Every other signal wire goes; nets with pins to join and no guide stop
# the stage here, since the router would leave them open.
set listed [dict create]
foreach net $changed {
  dict set listed [$net getName] 1
}
set removed_wires 0
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1} {
    dict set listed [$net getName] 1
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
if {[llength $unguided]} {
  utl::error FLW 991 "[llength $unguided] nets with pins to join have no route guide:\
    [join [lrange $unguided 0 9] {, }]."
}
utl::info FLW 990 "Every signal net is routed again: $removed_wires more wires removed,\
  [dict size $listed] nets to route on their guides."

set report $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete -force $report
set_thread_count $::env(NUM_CORES)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  error $message
}

# The router writes no report when it ends clean, so its own last count
# decides whether a missing one is empty.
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
utl::info FLW 1008 "Routed every net in the whole block, $::env(NUM_CORES) threads:\
  the router left $left markers, see $report."

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco.odb

set file [open $::env(RESULTS_DIR)/5_eco_routed.txt w]
foreach name [dict keys $listed] {
  puts $file $name
}
close $file
