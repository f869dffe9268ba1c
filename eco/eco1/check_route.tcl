# Check of ECO 1's route (route.tcl) in RESULTS_DIR: every signal net of
# 5_eco.odb that has a wire was routed again (5_eco_routed.txt), and the
# router's final report over the whole block (5_eco_drc.rpt) holds no
# marker, as in the flow's detailed route. Since every wire is new, markers
# read back from the two blocks cannot be matched by place, so the ECO
# stage's box-by-box comparison (check_eco.tcl) does not serve here.
# Signoff's rule deck checks the GDS.

source [file join [file dirname [info script]] ../../flow/scripts/eco_windows.tcl]
read_db $::env(RESULTS_DIR)/5_eco.odb
set block [ord::get_db_block]

set routed_list $::env(RESULTS_DIR)/5_eco_routed.txt
set file [open $routed_list]
set rerouted [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set rerouted $name 1
}
close $file
set missing {}
set wired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  incr wired
  if {![dict exists $rerouted [$net getName]]} {
    lappend missing [$net getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 1026 "[llength $missing] of $wired routed nets are not in $routed_list, so not\
    every net was routed again: [join [lrange $missing 0 9] {, }]."
}

# eco_read_markers stops on a line it cannot read, and on a missing report
set report $::env(REPORTS_DIR)/5_eco_drc.rpt
if {[catch {eco_read_markers $report} left]} {
  utl::error FLW 1014 "Unread marker report: $left"
}
foreach marker [lrange $left 0 49] {
  lassign $marker type sources layer x1 y1 x2 y2
  utl::info FLW 1003 "Marker $type ([join [lmap source $sources {join $source :}] { }])\
    at ($x1 $y1) ($x2 $y2) on $layer, left by the router."
}
if {[llength $left]} {
  utl::error FLW 1007 "The router left [llength $left] markers in the whole block, see $report."
}
utl::info FLW 1019 "All $wired routed nets were routed again, and the router left 0 markers in the whole block."
