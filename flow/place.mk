# Placement

export PLACE_DENSITY = 0.60

# Scan chains are stitched once the registers have a place
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
