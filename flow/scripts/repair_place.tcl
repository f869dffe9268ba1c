# Setup repair on the globally placed design, ahead of legalization

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
