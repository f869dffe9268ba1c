# Final report and GDS

export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
