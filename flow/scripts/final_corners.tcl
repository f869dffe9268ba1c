# Timing on the extracted parasitics, read for each corner

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_final_corners.rpt
set summary [open $report w]
foreach corner $::env(CORNERS) {
  set line "$corner: setup WNS [format %.1f [sta::worst_slack -corner $corner -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -max]] ps,\
    hold WNS [format %.1f [sta::worst_slack -corner $corner -min]] ps,\
    TNS [format %.1f [sta::total_negative_slack -corner $corner -min]] ps"
  puts $summary $line
  utl::info FLW 975 $line
}
close $summary

foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {slew cap fanout} >> $report
}
