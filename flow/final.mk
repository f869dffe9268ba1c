# Final report and GDS

# The final stage starts with the ECO on the routed database (slew and
# capacitance limits on the extracted wires), in the hook after its fill step
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
# The platform's filler list belongs to the route stage and is cleared in the
# final one, so the ECO takes it under its own name
export ECO_FILL_CELLS = $(FILL_CELLS)
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_corners.tcl
