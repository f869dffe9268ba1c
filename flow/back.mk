# Implementation flow from the placed design: clock tree, routing, ECO, final report and GDS

# The back of the flow rebuilds the placement first. With FLOW_FRONT empty,
# it starts from the 3_place.odb and 3_place.sdc already in FLOW_RESULTS.
FLOW_FRONT = flow-place
FLOW_CLOCK_STAGE = 4_cts

.PHONY: flow-cts flow-global-route flow-route flow-eco flow-final flow-clock-report

# Clock tree, memory clock taps, repair against the tree
flow-cts: $(FLOW_FRONT)
	$(FLOW_STAGE) cts $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) flow/config.mk flow/cts.mk \
	    flow/scripts/set_rc.tcl flow/scripts/cts_arrival.tcl flow/scripts/cts_detach_memories.tcl \
	    flow/scripts/cts_memory_tap.tcl flow/scripts/clock_rc.tcl \
	  --outputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-4_1_cts do-4_cts"

# Global route with repair and antenna repair
flow-global-route: flow-cts
	$(FLOW_STAGE) global-route $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/config.mk flow/cts.mk flow/route.mk \
	    flow/scripts/set_rc.tcl flow/scripts/route_layers.tcl flow/scripts/route_rc.tcl \
	  --outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_1_grt"

# Detailed route, antenna repair and filler cells
flow-route: flow-global-route
	$(FLOW_STAGE) route $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk flow/route.mk \
	    flow/scripts/set_rc.tcl \
	  --outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
	  -- "$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed database: the nets with a pin over a slew or capacitance
# limit on the extracted wires, in the functional mode at each corner, are split
# and routed again; a memory group under the clock advance floor gets faster
# clock drivers; hold is repaired on the extraction. Extraction has a session
# of its own, before and after the change, since it rewrites the wires of the
# database that it reads. The changed nets are routed by the router's
# incremental mode in the whole block. That takes about 24 GB and 70 minutes,
# as much as the block's first detailed route, so the stage must run alone.
# It replaced a route in a cut-down copy of the block, whose router moved
# clock nets across nets that the copy had left out (run hold-eco). The
# router may move other nets too, so two sessions compare the result with
# 5_route.odb and run the router's rule check in both, box by box around every
# shape and cell that differs. The stage fails on a new marker on a changed
# net or cell, and on a marker that the router itself left on one. With
# nothing to change, 5_eco.odb is a copy of 5_route.odb.
FLOW_ECO_INPUTS = constraints/dpac_func.sdc constraints/dpac_flow.sdc constraints/dpac_common.sdc \
  flow/config.mk flow/cts.mk flow/route.mk \
  flow/scripts/set_rc.tcl flow/scripts/extraction_rc.tcl flow/scripts/route_layers.tcl flow/scripts/route_rc.tcl \
  flow/scripts/extract_limits.tcl flow/scripts/route_eco.tcl flow/scripts/eco_place.tcl flow/scripts/eco_route.tcl flow/scripts/check_eco.tcl \
  flow/scripts/eco_windows.tcl flow/scripts/cts_arrival.tcl
FLOW_ECO_BUFFER = BUFx6f_ASAP7_75t_L
# The route's passes are capped so that a route that cannot clear its
# markers still ends within its budget. The check fails on any marker that
# the router leaves on a changed net.
FLOW_ECO_ROUTE_ITERATIONS = 8
# um around each changed shape and cell for the rule check
FLOW_ECO_WINDOW_MARGIN = 2

# Memory clocks on the extraction: a memory group clocked less than
# FLOW_ECO_MEMORY_FLOOR ps ahead of the registers' mean at FF (the plan's
# floor, as in the clock report) gets the SLVT flavour of its clock drivers,
# which changes no wire. Empty skips the check.
FLOW_ECO_MEMORY_FLOOR = 60

# Hold repair on the extraction (FLOW_ECO_HOLD = 1), with the flow SDC at both
# corners. An empty margin takes the flow's HOLD_SLACK_MARGIN. The setup margin
# keeps room for the difference between the new nets' estimates and their
# extraction. The last session times the result with the same SDC. The
# round's buffers are routed in the whole block with the rest of the ECO.
FLOW_ECO_HOLD = 1
# A round aimed at 11 ps (195 buffers) failed the rule check on four new
# markers on one changed net, so the round keeps the flow's 10 ps (run
# hold-incremental).
FLOW_ECO_HOLD_MARGIN =
FLOW_ECO_HOLD_SETUP_MARGIN = 10
FLOW_ECO_HOLD_SDC = constraints/dpac_flow.sdc

# $(call flow_eco_steps,ORFS make command)
flow_eco_steps = ECO_SDC=constraints/dpac_func.sdc ECO_ODB=5_route.odb ECO_SPEF=5_route.spef \
	ECO_NETS=5_eco_nets.txt $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_1_extract && \
	ECO_NETS=5_eco_nets.txt ECO_BUFFER_CELL=$(FLOW_ECO_BUFFER) ECO_ROUTE_ITERATIONS=$(FLOW_ECO_ROUTE_ITERATIONS) \
	ECO_HOLD=$(FLOW_ECO_HOLD) ECO_HOLD_MARGIN=$(FLOW_ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(FLOW_ECO_HOLD_SETUP_MARGIN) \
	ECO_HOLD_SDC=$(FLOW_ECO_HOLD_SDC) ECO_MEMORY_FLOOR=$(FLOW_ECO_MEMORY_FLOOR) ECO_SPEF=5_route.spef \
	$(1) NUM_CORES=$(FLOW_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_eco_2_route && \
	ECO_RESULT=5_eco.odb ECO_DRC=5_eco_check_before.rpt ECO_WINDOW_MARGIN=$(FLOW_ECO_WINDOW_MARGIN) $(1) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/check_eco.tcl RUN_LOG_NAME_STEM=5_eco_3_check_before && \
	ECO_RESULT=5_eco.odb ECO_DRC=5_eco_check_after.rpt ECO_DRC_BEFORE=5_eco_check_before.rpt $(1) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/check_eco.tcl RUN_LOG_NAME_STEM=5_eco_4_check_after && \
	ECO_SDC=constraints/dpac_func.sdc ECO_ODB=5_eco.odb ECO_SPEF=5_eco.spef \
	ECO_NETS=5_eco_nets_left.txt $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_5_limits \
	$(if $(filter 1,$(FLOW_ECO_HOLD))$(FLOW_ECO_MEMORY_FLOOR),&& ECO_SDC=$(FLOW_ECO_HOLD_SDC) ECO_ODB=5_eco.odb ECO_SPEF=5_eco.spef \
	ECO_SPEF_READ=1 ECO_NETS=5_eco_nets_flow.txt $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_6_timing)

flow-eco: flow-route
	$(FLOW_STAGE) eco $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/5_route.odb $(FLOW_ECO_INPUTS) \
	  --outputs $(FLOW_RESULTS)/5_eco.odb \
	  -- "$(call flow_eco_steps,$(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)')"

# The rule check after the ECO must fail on a result in which one of the
# changed nets is shorted to its neighbour. It needs a stage that routed
# something.
FLOW_ECO_BAD = $(FLOW_RESULTS)/5_eco_bad
.PHONY: flow-eco-test
flow-eco-test: flow-eco
	test -f $(FLOW_RESULTS)/5_eco_check.txt || \
	  { echo "the ECO stage in $(FLOW_RESULTS) routed nothing, so its rule check cannot be tested there"; exit 1; }
	ECO_ODB_GOOD=$(FLOW_RESULTS)/5_eco.odb ECO_CHECK=$(FLOW_RESULTS)/5_eco_check.txt ECO_ODB_BAD=$(FLOW_ECO_BAD).odb \
	  $(FLOW_OPENROAD) tests/cases/eco_window_bad.tcl > $(FLOW_ECO_BAD)_edit.log
	! ECO_RESULT=5_eco_bad.odb ECO_DRC=5_eco_check_bad.rpt ECO_DRC_BEFORE=5_eco_check_before.rpt \
	  $(FLOW_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/check_eco.tcl \
	  RUN_LOG_NAME_STEM=5_eco_check_bad > $(FLOW_ECO_BAD).log 2>&1
	for rule in $$(sed -n 's/^# rules: //p' tests/cases/eco_window_bad.tcl); do \
	  grep -q "$$rule" $(FLOW_ECO_BAD).log || { echo "check_eco.tcl missed $$rule"; exit 1; }; \
	done
	echo "the rule check failed on the bad ECO result as it must"

# Final report at each corner on a new extraction, and GDS. The platform has
# no density fill, so the ECO's database is the filled one.
flow-final: flow-eco
	$(FLOW_STAGE) final $(FLOW_STAMPS) \
	  --inputs $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/5_route.sdc flow/config.mk flow/final.mk \
	    flow/scripts/set_rc.tcl flow/scripts/extraction_rc.tcl flow/scripts/final_corners.tcl \
	  --outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
	  -- "cp $(FLOW_RESULTS)/5_eco.odb $(FLOW_RESULTS)/6_1_fill.odb && \
	    $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"

# Skew, insertion, port registers, memory clock advance and memory hold of
# one stage (FLOW_CLOCK_STAGE: 3_place, 4_cts, 5_1_grt or 6_final)
flow-clock-report: flow-cts
	CLOCK_REPORT_STAGE=$(FLOW_CLOCK_STAGE) $(FLOW_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(FLOW_CLOCK_STAGE)

# Estimated against extracted parasitics on the routed design of FLOW_WORK:
# delay and slew at each load pin of a net sample, under placement, tree
# and global-route estimates, with the parasitics of LAYER_PARASITICS_FILE
RC_CORRELATION_NAME = rc_correlation
.PHONY: flow-rc-correlation
flow-rc-correlation:
	RC_CORRELATION_NAME=$(RC_CORRELATION_NAME) $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  NUM_CORES=4 CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/scripts/rc_correlation.tcl \
	  RUN_LOG_NAME_STEM=$(RC_CORRELATION_NAME)

# The tree step's and global route's wire estimates against the extraction on
# every net of the routed design of FLOW_WORK, a fit of their RC, and the hold
# slack of the worst FF endpoints under each estimate. FIT_TREE_RC and
# FIT_ROUTE_RC, when given, are timed too.
ESTIMATE_FIT_NAME = estimate_fit
ESTIMATE_FIT_REPORTS = $(subst /results/,/reports/,$(FLOW_RESULTS))
.PHONY: flow-estimate-fit
flow-estimate-fit:
	FIT_NAME=$(ESTIMATE_FIT_NAME) FIT_SDC=$(CURDIR)/constraints/dpac_func.sdc \
	  $(if $(FIT_TREE_RC),FIT_TREE_RC=$(abspath $(FIT_TREE_RC))) $(if $(FIT_ROUTE_RC),FIT_ROUTE_RC=$(abspath $(FIT_ROUTE_RC))) \
	  $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=4 CORNERS=fast run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/estimate_fit.tcl RUN_LOG_NAME_STEM=$(ESTIMATE_FIT_NAME)
	python3 flow/scripts/estimate_fit.py $(ESTIMATE_FIT_REPORTS)/$(ESTIMATE_FIT_NAME).csv \
	  --report $(ESTIMATE_FIT_REPORTS)/$(ESTIMATE_FIT_NAME).rpt

# Hand-off views: GDS, abstract LEF, netlist, SPEF, SDC by mode, and the
# Liberty models of each mode and corner. Every view of an outline reads the
# parasitics of HANDOFF_SPEF, which is also the hand-off SPEF. Each corner's
# models are written in a session with only that corner loaded, since with
# both corners loaded the fast model takes slow delays. The SDC of each mode is
# written with both corners loaded, so that its reference register lies near
# the mean clock arrival at both. The two modes' models of a corner are made
# side by side, each in a session of two threads, and their logs are
# handoff_model_MODE_CORNER.log and handoff_model_fit_MODE_CORNER.log.
FLOW_HANDOFF = build/handoff
HANDOFF_SPEF = $(FLOW_RESULTS)/6_final.spef
HANDOFF_CHAINS = $(FLOW_RESULTS)/scan_chains.json
HANDOFF_OBJECTS = $(subst /results/,/objects/,$(FLOW_RESULTS))
HANDOFF_LOGS = $(subst /results/,/logs/,$(FLOW_RESULTS))
HANDOFF_RUN = HANDOFF_DIR=$(abspath $(FLOW_HANDOFF)) HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) \
  $(FLOW_ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=2
.PHONY: flow-handoff
flow-handoff: flow-final
	rm -rf $(FLOW_HANDOFF)
	mkdir -p $(FLOW_HANDOFF)
	HANDOFF_CORNER=slow $(HANDOFF_RUN) CORNERS=slow run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for corner in slow fast; do \
	  sessions=; \
	  for mode in func shift; do \
	    ( HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode $(HANDOFF_RUN) CORNERS=$$corner run \
	        RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_model.tcl \
	        RUN_LOG_NAME_STEM=handoff_model_$${mode}_$$corner > /dev/null && \
	      HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(abspath $(FLOW_HANDOFF)) \
	        HANDOFF_FIT_DIR=$(abspath $(HANDOFF_OBJECTS))/handoff_model_$${mode}_$$corner \
	        sta -no_splash -exit flow/scripts/handoff_model_fit.tcl \
	        > $(HANDOFF_LOGS)/handoff_model_fit_$${mode}_$$corner.log && \
	      grep -h "^FIT\|^Wrote" $(HANDOFF_LOGS)/handoff_model_fit_$${mode}_$$corner.log ) & \
	    sessions="$$sessions $$!"; \
	  done; \
	  for session in $$sessions; do wait $$session || exit 1; done; \
	done
	for mode in func shift; do \
	  HANDOFF_MODE=$$mode $(HANDOFF_RUN) CORNERS='slow fast' run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_HANDOFF)/dpac.gds
	cp $(HANDOFF_SPEF) $(FLOW_HANDOFF)/dpac.spef
	cp $(HANDOFF_CHAINS) $(FLOW_HANDOFF)/dpac_scan_chains.json
	ls -l $(FLOW_HANDOFF)

# The views of both outlines read back in OpenSTA and KLayout, after
# flow-handoff and eco-short-handoff. The Python must have KLayout's module.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/check_handoff.py --scratch build/handoff-check
.PHONY: handoff-check handoff-check-test handoff-compare
handoff-check:
	$(HANDOFF_CHECK) check build/handoff build/handoff-short

# The same check must fail on an SDC that names a port the block does not
# have, on a short-outline LEF with one west pin moved 0.96 um north, and on a
# folder without one of its fast models
HANDOFF_BAD = build/handoff-check/bad
handoff-check-test:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/full $(HANDOFF_BAD)/short $(HANDOFF_BAD)/missing
	for outline in full short missing; do \
	  source=build/handoff$$([ $$outline = short ] && echo -short); \
	  for view in $$(ls $$source | grep -vx compare.txt); do ln -s $(abspath .)/$$source/$$view $(HANDOFF_BAD)/$$outline/$$view; done; \
	done
	rm $(HANDOFF_BAD)/full/dpac_func.sdc $(HANDOFF_BAD)/short/dpac.lef $(HANDOFF_BAD)/missing/dpac_func_fast_max.lib
	cp build/handoff/dpac_func.sdc $(HANDOFF_BAD)/full/dpac_func.sdc
	echo "set_input_delay 10 -clock [get_clocks {clk}] [get_ports {in_ready}]" >> $(HANDOFF_BAD)/full/dpac_func.sdc
	awk '/^  PIN in_valid$$/ {pin = 1} pin && /^ *RECT / {$$3 += 0.96; $$5 += 0.96; pin = 0} {print}' \
	  build/handoff-short/dpac.lef > $(HANDOFF_BAD)/short/dpac.lef
	! cmp -s build/handoff-short/dpac.lef $(HANDOFF_BAD)/short/dpac.lef
	! $(HANDOFF_CHECK) check $(HANDOFF_BAD)/full $(HANDOFF_BAD)/short > $(HANDOFF_BAD)/check.log
	grep "^FAIL names: full func .*in_ready" $(HANDOFF_BAD)/check.log
	grep "^FAIL pins: moved .*in_valid" $(HANDOFF_BAD)/check.log
	! $(HANDOFF_CHECK) check $(HANDOFF_BAD)/missing build/handoff-short > $(HANDOFF_BAD)/missing.log
	grep "^FAIL views: full: .*dpac_func_fast_max.lib" $(HANDOFF_BAD)/missing.log
	echo "the hand-off check failed on every bad input as it must"

# Every arc of the Liberty models against the block timed flat at its corner
# and mode, with the same drivers, loads and derates. It fails on an arc that
# is optimistic by more than 0.5 ps.
.PHONY: handoff-compare-test
handoff-compare:
	set -o pipefail; $(HANDOFF_CHECK) compare --label full build/handoff | tee build/handoff/compare.txt
	set -o pipefail; $(HANDOFF_CHECK) compare --label short build/handoff-short | tee build/handoff-short/compare.txt

# The same comparison must fail on models made optimistic by 5 ps: our own
# views, linked, with the hold checks of in_valid in the slow functional
# model lowered and the clock-to-output of out_valid in the fast functional
# model raised (scripts/handoff_bad_models.py). The shift models are left as
# they are and must pass. HANDOFF_BAD_SOURCES names the view folders.
HANDOFF_BAD_SOURCES = build/handoff build/handoff-short
HANDOFF_OLD_WORK = build/handoff-compare-test
handoff-compare-test:
	rm -rf $(HANDOFF_OLD_WORK)
	for source in $(HANDOFF_BAD_SOURCES); do \
	  work=$(HANDOFF_OLD_WORK)/$$(basename $$source); \
	  python3 scripts/handoff_bad_models.py $$source $$work || exit 1; \
	  ! $(HANDOFF_CHECK) compare --label bad_$$(basename $$source) $$work > $$work/compare.txt || exit 1; \
	  grep "^FAIL optimistic: func slow in_valid hold_" $$work/compare.txt || exit 1; \
	  grep "^FAIL optimistic: func fast out_valid clock_to_output_min_" $$work/compare.txt || exit 1; \
	  ! grep "^FAIL optimistic: shift" $$work/compare.txt || exit 1; \
	  grep -c "^FAIL optimistic:" $$work/compare.txt; \
	done
	echo "the comparison failed on the optimistic models as it must"
