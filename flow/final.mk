# Final report and GDS

# load.tcl sources set_rc.tcl, whose V1 and V2 values are meant for the
# estimates, before this hook runs. The hook puts back sign-off's cut
# resistances ahead of final_report.tcl's extract_parasitics.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/extraction_rc.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
