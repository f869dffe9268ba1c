# DPAC encoder, 1.25 GHz grade: the released flow's settings (flow/config.mk
# and the stage files it includes) with the grade's own where they differ.
# The make file of the grade gives DPAC_ROOT on the command line, since this
# file does not lie in flow/.

include $(DPAC_ROOT)/flow/config.mk

# Constraints at 800 ps
export SDC_FILE = $(DPAC_ROOT)/constraints/fast/dpac_flow.sdc

# The full outline and core of dpac as fixed numbers, not sized from the
# netlist, and every pin at dpac's layer and shape (pins.txt, written from
# dpac's floorplan by write_pins.tcl)
export DIE_AREA = 0 0 204.768 129.600
export CORE_AREA = 2.160 2.160 202.608 127.440
export POST_MACRO_PLACE_TCL = $(DPAC_ROOT)/grade/fast/place_pins.tcl
export FAST_PINS = $(DPAC_ROOT)/grade/fast/pins.txt
