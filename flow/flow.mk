# Implementation flow through placement: ORFS on ASAP7, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
FLOW_DESIGN_JSON ?= design.json
FLOW_WORK ?= build/flow
FLOW_THREADS = 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dpac/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_STAGE = python3 flow/stage.py

# The platform overwrites DONT_USE_CELLS, so ours goes on the command line.
# DFFHQx4 has no scan twin. Synthesis also leaves out SLVT, which only timing
# repair may bring in.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

# Yosys's abc hangs with a long TMPDIR
FLOW_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS)
FLOW_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

FLOW_RTL = $(shell python3 flow/design_files.py $(FLOW_DESIGN_JSON) files)
FLOW_SDC = constraints/dpac_flow.sdc constraints/dpac_common.sdc
FLOW_CORE_SIZE = $(FLOW_WORK)/core_size.txt

.PHONY: flow-outline flow-synth flow-floorplan flow-global-place flow-place flow-place-report flow-place-image flow-ci floorplan-check floorplan-check-test

# Synthesis and scan flop swap
flow-synth:
	$(FLOW_STAGE) synth $(FLOW_STAMPS) \
	  --inputs $(FLOW_DESIGN_JSON) $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/synth.mk \
	    flow/design_files.py flow/scripts/scan_swap.tcl flow/scripts/synth_registers.tcl \
	  --outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth"

# Floorplan: outline from the scan netlist, macros, pins, taps and power grid
flow-floorplan: flow-synth
	$(FLOW_STAGE) floorplan $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc flow/config.mk flow/floorplan.mk \
	    flow/scripts/size_core.tcl flow/scripts/macro_place.tcl flow/scripts/pin_place.tcl \
	    flow/scripts/pdn.tcl flow/scripts/set_rc.tcl \
	  --outputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  -- "SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CORE_SIZE_FILE=$(FLOW_CORE_SIZE) \
	    $(FLOW_OPENROAD) flow/scripts/size_core.tcl && \
	    $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    DIE_AREA=\"\$$(sed -n 's/^die //p' $(FLOW_CORE_SIZE))\" \
	    CORE_AREA=\"\$$(sed -n 's/^core //p' $(FLOW_CORE_SIZE))\" do-floorplan"

# Global placement and scan stitching
flow-global-place: flow-floorplan
	$(FLOW_STAGE) global-place $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/place.mk \
	    flow/scripts/set_rc.tcl flow/scripts/global_place_post.tcl flow/scripts/port_registers.tcl \
	    flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl \
	  --outputs $(FLOW_RESULTS)/3_3_place_gp.odb \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

# Repair and legalization
flow-place: flow-global-place
	$(FLOW_STAGE) place $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk flow/place.mk \
	    flow/scripts/set_rc.tcl flow/scripts/repair_place.tcl \
	  --outputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"

# CI: the flow through global placement, then its constraints and layout, in
# four sessions of two threads side by side. The SDC checks need names and
# clocks only, so they load the slow corner alone.
FLOW_RUN = $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=2 run
FLOW_CHECK_SDC = $(FLOW_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/scripts/check_constraints.tcl
FLOW_CI_CHECKS = flow-ci-flow-sdc flow-ci-func-sdc flow-ci-shift-sdc flow-ci-layout
.PHONY: $(FLOW_CI_CHECKS)

flow-ci: flow-global-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j4 $(FLOW_CI_CHECKS)

flow-ci-flow-sdc:
	CHECK_SDC=constraints/dpac_flow.sdc CHECK_SETUP=1 $(FLOW_CHECK_SDC) RUN_LOG_NAME_STEM=ci_flow_sdc

flow-ci-func-sdc:
	CHECK_SDC=constraints/dpac_func.sdc CHECK_SETUP=1 $(FLOW_CHECK_SDC) RUN_LOG_NAME_STEM=ci_func_sdc

# Shift mode holds scan_en at 1, so OpenSTA passes no clock edge through the
# clock gates and check_setup would flag every gated register. Sign-off times
# them, and only the names in this SDC are checked here.
flow-ci-shift-sdc:
	CHECK_SDC=constraints/dpac_shift.sdc CHECK_SETUP=0 $(FLOW_CHECK_SDC) RUN_LOG_NAME_STEM=ci_shift_sdc

flow-ci-layout:
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl RUN_LOG_NAME_STEM=ci_layout

# The same checks on bad inputs must fail: a name that matches nothing, an
# SDC that leaves the ports unconstrained, and a database with an unfixed,
# overlapping macro and the M7 supply straps of VDD removed
FLOW_CI_BAD = $(FLOW_WORK)/tests/layout_bad
.PHONY: flow-ci-test
flow-ci-test: flow-global-place
	mkdir -p $(dir $(FLOW_CI_BAD))
	! CHECK_SDC=tests/cases/constraints_unmatched.sdc CHECK_SETUP=0 $(FLOW_CHECK_SDC) \
	  RUN_LOG_NAME_STEM=ci_test_unmatched > $(FLOW_CI_BAD)_unmatched.log 2>&1
	grep -q "FLW-0950" $(FLOW_CI_BAD)_unmatched.log
	! CHECK_SDC=tests/cases/constraints_unconstrained.sdc CHECK_SETUP=1 $(FLOW_CHECK_SDC) \
	  RUN_LOG_NAME_STEM=ci_test_unconstrained > $(FLOW_CI_BAD)_unconstrained.log 2>&1
	grep -q "FLW-0951" $(FLOW_CI_BAD)_unconstrained.log
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_CI_BAD).odb \
	  $(FLOW_OPENROAD) tests/cases/layout_bad.tcl > $(FLOW_CI_BAD)_edit.log
	! LAYOUT_ODB=$(abspath $(FLOW_CI_BAD).odb) $(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_layout.tcl \
	  RUN_LOG_NAME_STEM=ci_test_layout > $(FLOW_CI_BAD)_layout.log 2>&1
	for rule in $$(sed -n 's/^# rules: //p' tests/cases/layout_bad.tcl); do \
	  grep -q "$$rule" $(FLOW_CI_BAD)_layout.log || { echo "check_layout missed $$rule"; exit 1; }; \
	done
	echo "flow checks failed on every bad input as they must"

# Floorplan and scan targets on the placed design
FLOW_CHECK_FLOORPLAN = $(FLOW_OPENROAD) scripts/check_floorplan.tcl
FLOORPLAN_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
floorplan-check: flow-global-place
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOORPLAN_CHECK_ODB) \
	  FLOW_CONFIG=flow/config.mk $(FLOW_CHECK_FLOORPLAN)

# The same check on a copy broken once for each rule must report all of them
FLOW_BAD = $(FLOW_WORK)/tests/floorplan_bad
floorplan-check-test: flow-global-place
	mkdir -p $(dir $(FLOW_BAD))
	PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_BAD).odb \
	  $(FLOW_OPENROAD) tests/cases/floorplan_bad.tcl > $(FLOW_BAD)_edit.log
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(FLOW_BAD)_config.mk
	! FLOORPLAN_ODB=$(FLOW_BAD).odb PLACED_ODB=$(FLOW_BAD).odb FLOW_CONFIG=$(FLOW_BAD)_config.mk \
	  $(FLOW_CHECK_FLOORPLAN) > $(FLOW_BAD).log
	for rule in $$(sed -n 's/^# rules: //p' tests/cases/floorplan_bad.tcl); do \
	  grep -q "^FAIL $$rule:" $(FLOW_BAD).log || { echo "check_floorplan missed $$rule"; exit 1; }; \
	done
	grep "^FAIL" $(FLOW_BAD).log | cut -d: -f1 | sort | uniq -c

# Counts, threshold voltages, area and setup slack of the placed design
flow-place-report: flow-place
	$(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

include flow/back.mk

# Placement picture, cells coloured by unit
flow-place-image: flow-place
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_FILE=$(FLOW_RESULTS)/3_place.png IMAGE_SCALE=4 \
	  openroad -python -no_splash -exit flow/scripts/layout_image.py

# Full and short outlines from the scan netlist
flow-outline: flow-floorplan
	FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb OUTLINE_FILE=$(FLOW_WORK)/outline.txt \
	  $(FLOW_OPENROAD) flow/scripts/outline.tcl
