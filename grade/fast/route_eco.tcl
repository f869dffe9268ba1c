# ECO stage of the 1.25 GHz grade: the released flow's route_eco.tcl as it
# stands (slew and capacitance splits, memory clock check, hold repair on the
# routed extraction), with its last step, the router's incremental mode on the
# changed nets (flow/scripts/eco_route.tcl), replaced by ECO 1's route of every
# signal net on its guide (eco/eco1/route.tcl), and with the grade's clock
# leaf repair (clock_leaves.tcl) ahead of the memory clock check. In the grade's first layout
# the incremental mode stopped on pins without access points (DRT-1231) and
# its retry ended at 121 markers, on clock trunks against the supply rails
# (run fast-layout). The released levels' ECO stage is unchanged.

set here [file dirname [file normalize [info script]]]
set flow_script [file normalize [file join $here ../../flow/scripts/route_eco.tcl]]
set route_script [file normalize [file join $here ../../eco/eco1/route.tcl]]
set leaves_script [file join $here clock_leaves.tcl]
set handle [open $flow_script]
set text [read $handle]
close $handle

# The step to replace must be the script's last command, and only once
set step {source [file join [file dirname [info script]] eco_route.tcl]}
set at [string first $step $text]
set after [string trim [string range $text [expr {$at + [string length $step]}] end]]
if {$at < 0 || $at != [string last $step $text] || $after ne ""} {
  utl::error FLW 1120 "$flow_script no longer ends with its incremental route step."
}
set text "[string range $text 0 [expr {$at - 1}]]source [list $route_script]\n"

# The clock leaf repair goes ahead of the memory clock check, once the
# extraction is read
set mark "# Memory clocks on the extraction."
set at [string first $mark $text]
if {$at < 0 || $at != [string last $mark $text]} {
  utl::error FLW 1125 "$flow_script has no single memory clock check to put the clock leaf repair ahead of."
}
set text "[string range $text 0 [expr {$at - 1}]]if {\$hold || \$advance} {\n  source [list $leaves_script]\n}\n[string range $text $at end]"
utl::info FLW 1121 "ECO stage of $flow_script with the clock leaf repair ($leaves_script) and the route\
  of every net ($route_script)."

# The released script finds its neighbours beside itself
info script $flow_script
eval $text
