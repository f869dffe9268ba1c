# Placement

export PLACE_DENSITY = 0.60

# Port registers go beside their pins and scan chains are stitched once
# the registers have a place
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repair_place.tcl
