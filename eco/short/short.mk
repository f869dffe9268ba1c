# Short outline: the frozen netlist in the outline without the north strip.
# It starts from the full-size design's globally placed database, whose scan
# chains and port registers it keeps, and makes the floorplan, placement, clock
# tree, routing, routed-database ECO and GDS again in build/eco-short with the
# frozen flow's scripts. Only the hook after global placement differs: port
# registers go beside their pins again and the scan-enable tree is made for the
# new places, but the chains are not stitched anew.

ECO_SHORT_STRIP = 11.880
ECO_SHORT_WORK = build/eco-short
ECO_SHORT_RESULTS = $(ECO_SHORT_WORK)/results/asap7/dpac/base
ECO_SHORT_STAMPS = $(ECO_SHORT_WORK)/stamps
ECO_SHORT_ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(ECO_SHORT_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	POST_GLOBAL_PLACE_TCL=$(CURDIR)/eco/short/global_place_post.tcl

.PHONY: eco-short-floorplan eco-short-global-place eco-short-place eco-short-cts \
  eco-short-global-route eco-short-route eco-short-eco eco-short-final

eco-short-floorplan: flow-global-place
	$(FLOW_STAGE) floorplan $(ECO_SHORT_STAMPS) \
	  --inputs $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk \
	    flow/floorplan.mk eco/short/floorplan.tcl flow/scripts/macro_place.tcl \
	    flow/scripts/pdn.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/2_floorplan.odb $(ECO_SHORT_RESULTS)/2_floorplan.sdc \
	  -- "mkdir -p $(ECO_SHORT_RESULTS) && cp $(FLOW_RESULTS)/2_floorplan.sdc $(ECO_SHORT_RESULTS)/2_floorplan.sdc && \
	    ECO_START_ODB=$(abspath $(FLOW_RESULTS))/3_3_place_gp.odb ECO_NORTH_STRIP=$(ECO_SHORT_STRIP) \
	    $(ECO_SHORT_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/short/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan_short"

eco-short-global-place: eco-short-floorplan
	$(FLOW_STAGE) global-place $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/2_floorplan.odb $(ECO_SHORT_RESULTS)/2_floorplan.sdc flow/config.mk \
	    flow/place.mk flow/scripts/set_rc.tcl flow/scripts/port_registers.tcl \
	    eco/short/global_place_post.tcl flow/scripts/scan_enable_tree.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/3_3_place_gp.odb \
	  -- "$(ECO_SHORT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

eco-short-place: eco-short-global-place
	$(FLOW_STAGE) place $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/3_3_place_gp.odb $(ECO_SHORT_RESULTS)/2_floorplan.sdc flow/config.mk \
	    flow/place.mk flow/scripts/set_rc.tcl flow/scripts/repair_place.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/3_place.odb $(ECO_SHORT_RESULTS)/3_place.sdc \
	  -- "$(ECO_SHORT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"

eco-short-cts: eco-short-place
	$(FLOW_STAGE) cts $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/3_place.odb $(ECO_SHORT_RESULTS)/3_place.sdc $(FLOW_SDC) flow/config.mk \
	    flow/cts.mk flow/scripts/set_rc.tcl flow/scripts/cts_arrival.tcl \
	    flow/scripts/cts_detach_memories.tcl flow/scripts/cts_memory_tap.tcl flow/scripts/clock_rc.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/4_cts.odb $(ECO_SHORT_RESULTS)/4_cts.sdc \
	  -- "$(ECO_SHORT_ORFS) do-4_1_cts do-4_cts"

eco-short-global-route: eco-short-cts
	$(FLOW_STAGE) global-route $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/4_cts.odb $(ECO_SHORT_RESULTS)/4_cts.sdc flow/config.mk flow/cts.mk \
	    flow/route.mk flow/scripts/set_rc.tcl flow/scripts/route_layers.tcl flow/scripts/route_rc.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/5_1_grt.odb $(ECO_SHORT_RESULTS)/5_1_grt.sdc \
	  -- "$(ECO_SHORT_ORFS) do-5_1_grt"

eco-short-route: eco-short-global-route
	$(FLOW_STAGE) route $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/5_1_grt.odb $(ECO_SHORT_RESULTS)/5_1_grt.sdc flow/config.mk \
	    flow/route.mk flow/scripts/set_rc.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/5_route.odb $(ECO_SHORT_RESULTS)/5_route.sdc \
	  -- "$(ECO_SHORT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

eco-short-eco: eco-short-route
	$(FLOW_STAGE) eco $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/5_route.odb $(FLOW_ECO_INPUTS) \
	  --outputs $(ECO_SHORT_RESULTS)/5_eco.odb \
	  -- "$(call flow_eco_steps,$(ECO_SHORT_ORFS))"

# The ECO's rule check on a bad result (flow-eco-test) in this outline,
# whose release database had a net to split
.PHONY: eco-short-eco-test
eco-short-eco-test: eco-short-eco
	$(MAKE) --no-print-directory -o flow-eco flow-eco-test FLOW_WORK=$(ECO_SHORT_WORK)

eco-short-final: eco-short-eco
	$(FLOW_STAGE) final $(ECO_SHORT_STAMPS) \
	  --inputs $(ECO_SHORT_RESULTS)/5_eco.odb $(ECO_SHORT_RESULTS)/5_route.sdc flow/config.mk \
	    flow/final.mk flow/scripts/set_rc.tcl flow/scripts/extraction_rc.tcl flow/scripts/final_corners.tcl \
	  --outputs $(ECO_SHORT_RESULTS)/6_final.odb $(ECO_SHORT_RESULTS)/6_final.gds \
	  -- "cp $(ECO_SHORT_RESULTS)/5_eco.odb $(ECO_SHORT_RESULTS)/6_1_fill.odb && \
	    $(ECO_SHORT_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"

# The short floorplan held to the floorplan and scan targets (in CI). The
# utilization target, 55%, is that of the frozen scan netlist at floorplan
# (the full-size 2_floorplan.odb) over the short core; timing-driven global
# placement has since resized some of its cells.
ECO_SHORT_UTILIZATION = UTILIZATION_TARGET=55 FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
  CORE_ODB=$(ECO_SHORT_RESULTS)/2_floorplan.odb
.PHONY: eco-short-floorplan-check
eco-short-floorplan-check: eco-short-floorplan
	$(ECO_SHORT_UTILIZATION) PLACED_ODB=$(ECO_SHORT_RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	  $(FLOW_CHECK_FLOORPLAN)

# With the full-size core in place of the short one, the same check must fail
.PHONY: eco-short-floorplan-check-test
eco-short-floorplan-check-test: eco-short-floorplan
	! UTILIZATION_TARGET=55 FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb CORE_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	  PLACED_ODB=$(ECO_SHORT_RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk \
	  $(FLOW_CHECK_FLOORPLAN) > $(ECO_SHORT_WORK)/floorplan_check_bad.log
	grep "^FAIL utilization:" $(ECO_SHORT_WORK)/floorplan_check_bad.log

# Sign-off of the short outline: the project's own checks on its final
# database (utilization as above, the scan shift along the full-size layout's
# chain list, reset, clock report), then every check of the command with the
# short outline's configuration
.PHONY: signoff-short
signoff-short: eco-short-final flow-final
	status=0; \
	$(ECO_SHORT_UTILIZATION) PLACED_ODB=$(ECO_SHORT_RESULTS)/6_final.odb FLOW_CONFIG=flow/config.mk \
	  $(FLOW_CHECK_FLOORPLAN) || status=1; \
	$(MAKE) --no-print-directory -k -o flow-global-place -o flow-cts scan-shift reset-x flow-clock-report \
	  FLOW_WORK=$(ECO_SHORT_WORK) FLOW_CLOCK_STAGE=6_final GATE_RESULTS=$(ECO_SHORT_RESULTS) \
	  GATE_ODB=$(ECO_SHORT_RESULTS)/6_final.odb GATE_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
	  GATE_WORK=build/gate-short || status=1; \
	signoff run signoff/dpac_short.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpac-short || status=1; \
	exit $$status

# Hand-off views of the short outline in build/handoff-short, with the chain
# list of the full-size layout, which the short outline keeps, and the
# parasitics of HANDOFF_SHORT_SPEF
HANDOFF_SHORT_SPEF = $(ECO_SHORT_RESULTS)/6_final.spef
.PHONY: eco-short-handoff
eco-short-handoff: eco-short-final
	$(MAKE) --no-print-directory -o flow-final flow-handoff FLOW_WORK=$(ECO_SHORT_WORK) \
	  FLOW_HANDOFF=build/handoff-short HANDOFF_CHAINS=$(FLOW_RESULTS)/scan_chains.json \
	  HANDOFF_SPEF=$(HANDOFF_SHORT_SPEF)
