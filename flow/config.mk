# DPAC encoder on ASAP7: design, libraries and corners. Each stage's own
# settings are in the file of that stage, so that a change reruns only that
# stage and the ones after it.

export DESIGN_NAME = dpac
export PLATFORM = asap7

DPAC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
DESIGN_JSON ?= $(DPAC_ROOT)/design.json
FLOW_SCRIPTS = $(DPAC_ROOT)/flow/scripts

# Sources and constraints
export VERILOG_FILES = $(shell python3 $(DPAC_ROOT)/flow/design_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS = $(shell python3 $(DPAC_ROOT)/flow/design_files.py $(DESIGN_JSON) inc)
export SDC_FILE = $(DPAC_ROOT)/constraints/dpac_flow.sdc

# Libraries and corners
# LVT comes first, so it gives the flops and the clock buffers. SLVT is for
# timing repair only: synthesis leaves it out on its own command line.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
MEMORY_NAMES = fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Parasitics and routing layers (signals on M1 to M7, M8 and M9 for power)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(DPAC_ROOT)/flow/synth.mk
include $(DPAC_ROOT)/flow/floorplan.mk
include $(DPAC_ROOT)/flow/place.mk
include $(DPAC_ROOT)/flow/cts.mk
include $(DPAC_ROOT)/flow/route.mk
include $(DPAC_ROOT)/flow/final.mk
