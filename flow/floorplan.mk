# Floorplan (DIE_AREA and CORE_AREA come from scripts/size_core.tcl)

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pin_place.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
