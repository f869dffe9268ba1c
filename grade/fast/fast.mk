# 1.25 GHz grade `dpac-fast`: the released function (ECO 1's patched copy, in
# a copy of its own with the grade's patches) implemented anew at 800 ps in the
# full outline of dpac. The stages run the released flow's scripts with the
# grade's configuration (grade/fast/config.mk) in build/fast-flow. Every
# setting of the grade that differs lives in the grade's own files, so no
# stage of a released level reads a file that this grade changes.

FAST_SRC = build/fast/src
FAST_WORK = build/fast-flow
FAST_RESULTS = $(FAST_WORK)/results/asap7/dpac/base
FAST_REPORTS = $(FAST_WORK)/reports/asap7/dpac/base
FAST_STAMPS = $(FAST_WORK)/stamps
FAST_CONFIG = grade/fast/config.mk
FAST_CONFIG_FILES = flow/config.mk $(FAST_CONFIG)
FAST_SDC = constraints/fast/dpac_flow.sdc constraints/dpac_common.sdc
FAST_FUNC_SDC = constraints/fast/dpac_func.sdc
FAST_DESIGN_JSON = $(FAST_SRC)/flow_design.json
FAST_RTL = $(shell test -f $(FAST_DESIGN_JSON) && python3 flow/design_files.py $(FAST_DESIGN_JSON) files)
FAST_ORFS_BASE = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) DPAC_ROOT=$(CURDIR) DESIGN_JSON=$(abspath $(FAST_DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(FAST_WORK) NUM_CORES=$(FLOW_THREADS)
FAST_ORFS = $(FAST_ORFS_BASE) DONT_USE_CELLS='$(FLOW_DONT_USE)'
FAST_RUN = $(FAST_ORFS) NUM_CORES=2 run

.PHONY: fast-copy fast-synth fast-floorplan fast-global-place fast-place fast-cts fast-global-route \
  fast-route fast-eco fast-final fast-place-report fast-place-image fast-endpoints fast-pins

# Sources: ECO 1's copy made again, then the grade's own copy of it
fast-copy: eco1-copy
	python3 grade/fast/prepare.py $(ECO1_SRC) $(FAST_SRC)

# The pin table, from dpac's floorplan (a generated file, committed)
fast-pins: flow-floorplan
	PINS_ODB=$(FLOW_RESULTS)/2_floorplan.odb PINS_FILE=grade/fast/pins.txt \
	  $(FLOW_OPENROAD) grade/fast/write_pins.tcl

# Synthesis and scan flop swap, with the released flow's settings
fast-synth: fast-copy
	$(FLOW_STAGE) synth $(FAST_STAMPS) \
	  --inputs $(FAST_DESIGN_JSON) $(FAST_RTL) $(FAST_SDC) $(FAST_CONFIG_FILES) flow/synth.mk \
	    flow/design_files.py flow/scripts/scan_swap.tcl flow/scripts/synth_registers.tcl \
	  --outputs $(FAST_RESULTS)/1_synth.odb $(FAST_RESULTS)/1_synth.sdc \
	  -- "$(FAST_ORFS_BASE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth"

# Floorplan: dpac's outline, core and pins as fixed numbers, macros, taps and grid
fast-floorplan: fast-synth
	$(FLOW_STAGE) floorplan $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/1_synth.odb $(FAST_RESULTS)/1_synth.sdc $(FAST_CONFIG_FILES) flow/floorplan.mk \
	    flow/scripts/macro_place.tcl grade/fast/place_pins.tcl grade/fast/pins.txt \
	    flow/scripts/pdn.tcl flow/scripts/set_rc.tcl \
	  --outputs $(FAST_RESULTS)/2_floorplan.odb $(FAST_RESULTS)/2_floorplan.sdc \
	  -- "$(FAST_ORFS) do-floorplan"

# Global placement and scan stitching
fast-global-place: fast-floorplan
	$(FLOW_STAGE) global-place $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/2_floorplan.odb $(FAST_RESULTS)/2_floorplan.sdc $(FAST_CONFIG_FILES) flow/place.mk \
	    flow/scripts/set_rc.tcl flow/scripts/global_place_post.tcl flow/scripts/port_registers.tcl \
	    flow/scripts/scan_stitch.tcl flow/scripts/scan_enable_tree.tcl \
	  --outputs $(FAST_RESULTS)/3_3_place_gp.odb \
	  -- "$(FAST_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp"

# Repair and legalization
fast-place: fast-global-place
	$(FLOW_STAGE) place $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/3_3_place_gp.odb $(FAST_RESULTS)/2_floorplan.sdc $(FAST_CONFIG_FILES) flow/place.mk \
	    flow/scripts/set_rc.tcl flow/scripts/repair_place.tcl \
	  --outputs $(FAST_RESULTS)/3_place.odb $(FAST_RESULTS)/3_place.sdc \
	  -- "$(FAST_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc"

# Counts, threshold voltages, area and setup slack of the placed design, and
# every failing endpoint by unit and stage
fast-place-report: fast-place
	$(FAST_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl RUN_LOG_NAME_STEM=3_place_report
	ENDPOINTS_STAGE=3_place $(FAST_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/grade/fast/endpoints.tcl \
	  RUN_LOG_NAME_STEM=3_place_endpoints

fast-place-image: fast-place
	IMAGE_ODB=$(FAST_RESULTS)/3_place.odb IMAGE_FILE=$(FAST_RESULTS)/3_place.png IMAGE_SCALE=4 \
	  openroad -python -no_splash -exit flow/scripts/layout_image.py

# Clock tree, memory clock taps, repair against the tree
fast-cts: fast-place
	$(FLOW_STAGE) cts $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/3_place.odb $(FAST_RESULTS)/3_place.sdc $(FAST_SDC) $(FAST_CONFIG_FILES) flow/cts.mk \
	    flow/scripts/set_rc.tcl flow/scripts/cts_arrival.tcl flow/scripts/cts_detach_memories.tcl \
	    flow/scripts/cts_memory_tap.tcl flow/scripts/clock_rc.tcl \
	  --outputs $(FAST_RESULTS)/4_cts.odb $(FAST_RESULTS)/4_cts.sdc \
	  -- "$(FAST_ORFS) do-4_1_cts do-4_cts"

# Global route with repair and antenna repair
fast-global-route: fast-cts
	$(FLOW_STAGE) global-route $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/4_cts.odb $(FAST_RESULTS)/4_cts.sdc $(FAST_CONFIG_FILES) flow/cts.mk flow/route.mk \
	    flow/scripts/set_rc.tcl flow/scripts/route_layers.tcl flow/scripts/route_rc.tcl \
	  --outputs $(FAST_RESULTS)/5_1_grt.odb $(FAST_RESULTS)/5_1_grt.sdc \
	  -- "$(FAST_ORFS) do-5_1_grt"

# Detailed route, antenna repair and filler cells: about 24 GB, run alone
fast-route: fast-global-route
	$(FLOW_STAGE) route $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/5_1_grt.odb $(FAST_RESULTS)/5_1_grt.sdc $(FAST_CONFIG_FILES) flow/route.mk \
	    flow/scripts/set_rc.tcl \
	  --outputs $(FAST_RESULTS)/5_route.odb $(FAST_RESULTS)/5_route.sdc \
	  -- "$(FAST_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc"

# ECO on the routed database: the released flow's ECO stage (nets over a
# limit split, memory clock check, hold repair on the routed extraction), with
# the grade's clock leaf repair ahead of the memory clock check, and
# the grade's SDCs, whose route takes every signal net again on its guide
# (grade/fast/route_eco.tcl, with ECO 1's route.tcl) and is checked by ECO 1's
# route check: every routed net routed again and no router marker in the
# whole block. That is a full detailed route (about 24 GB), run alone. When
# the stage changes nothing it routes nothing, and there is nothing to check.
FAST_ECO_ROUTE_ITERATIONS = 64
# Clock leaves over this slew at SS get a stronger driver (clock_leaves.tcl)
FAST_CLOCK_SLEW_TARGET = 55
# Hold round's margin at both corners (ps). The route then takes every wire
# again, which moves the new and old nets: a round at the flow's 10 ps read
# -0.2 ps at FF on the rerouted extraction (run release-1.3, first ECO stage),
# so the round aims higher.
FAST_ECO_HOLD_MARGIN = 20
FAST_ECO_INPUTS = $(FAST_FUNC_SDC) $(FAST_SDC) $(FAST_CONFIG) grade/fast/route_eco.tcl grade/fast/clock_leaves.tcl \
  eco/eco1/route.tcl eco/eco1/check_route.tcl \
  $(filter-out constraints/dpac_func.sdc constraints/dpac_flow.sdc,$(FLOW_ECO_INPUTS))
FAST_HOLD_SDC = constraints/fast/dpac_flow.sdc
fast_eco_steps = ECO_SDC=$(FAST_FUNC_SDC) ECO_ODB=5_route.odb ECO_SPEF=5_route.spef \
	ECO_NETS=5_eco_nets.txt $(FAST_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_1_extract && \
	ECO_NETS=5_eco_nets.txt ECO_BUFFER_CELL=$(FLOW_ECO_BUFFER) ECO_ROUTE_ITERATIONS=$(FAST_ECO_ROUTE_ITERATIONS) \
	ECO_HOLD=$(FLOW_ECO_HOLD) ECO_HOLD_MARGIN=$(FAST_ECO_HOLD_MARGIN) ECO_HOLD_SETUP_MARGIN=$(FLOW_ECO_HOLD_SETUP_MARGIN) \
	ECO_HOLD_SDC=$(FAST_HOLD_SDC) ECO_MEMORY_FLOOR=$(FLOW_ECO_MEMORY_FLOOR) ECO_SPEF=5_route.spef \
	FAST_CLOCK_SLEW_TARGET=$(FAST_CLOCK_SLEW_TARGET) \
	$(FAST_ORFS) NUM_CORES=$(FLOW_THREADS) run RUN_SCRIPT=$(CURDIR)/grade/fast/route_eco.tcl \
	RUN_LOG_NAME_STEM=5_eco_2_route && \
	{ test ! -f $(FAST_RESULTS)/5_eco_routed.txt || $(FAST_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/eco/eco1/check_route.tcl RUN_LOG_NAME_STEM=5_eco_3_check; } && \
	ECO_SDC=$(FAST_FUNC_SDC) ECO_ODB=5_eco.odb ECO_SPEF=5_eco.spef \
	ECO_NETS=5_eco_nets_left.txt $(FAST_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_5_limits && \
	ECO_SDC=$(FAST_HOLD_SDC) ECO_ODB=5_eco.odb ECO_SPEF=5_eco.spef \
	ECO_SPEF_READ=1 ECO_NETS=5_eco_nets_flow.txt $(FAST_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/extract_limits.tcl \
	RUN_LOG_NAME_STEM=5_eco_6_timing
fast-eco: fast-route
	$(FLOW_STAGE) eco $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/5_route.odb $(FAST_ECO_INPUTS) \
	  --outputs $(FAST_RESULTS)/5_eco.odb \
	  -- "$(fast_eco_steps)"

# Final report at each corner on a new extraction, and GDS
fast-final: fast-eco
	$(FLOW_STAGE) final $(FAST_STAMPS) \
	  --inputs $(FAST_RESULTS)/5_eco.odb $(FAST_RESULTS)/5_route.sdc $(FAST_CONFIG_FILES) flow/final.mk \
	    flow/scripts/set_rc.tcl flow/scripts/extraction_rc.tcl flow/scripts/final_corners.tcl \
	  --outputs $(FAST_RESULTS)/6_final.odb $(FAST_RESULTS)/6_final.gds \
	  -- "cp $(FAST_RESULTS)/5_eco.odb $(FAST_RESULTS)/6_1_fill.odb && \
	    $(FAST_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds"

# Failing endpoints by unit and stage at any stage (FAST_ENDPOINTS_STAGE)
FAST_ENDPOINTS_STAGE = 3_place
fast-endpoints:
	ENDPOINTS_STAGE=$(FAST_ENDPOINTS_STAGE) $(FAST_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/grade/fast/endpoints.tcl \
	  RUN_LOG_NAME_STEM=$(FAST_ENDPOINTS_STAGE)_endpoints

# The grade's die, core and every signal pin's layer and shape against dpac's
# (FAST_OUTLINE_ODB: the grade's floorplan or later). The reference is dpac's
# floorplan database, whose outline and pins are those of its final database
# (the pin table was written from it, and the check passes between the two);
# a clean build then needs only dpac's synthesis and floorplan.
FAST_OUTLINE_ODB = $(FAST_RESULTS)/2_floorplan.odb
FAST_OUTLINE_REFERENCE = $(FLOW_RESULTS)/2_floorplan.odb
FAST_OUTLINE_CHECK = openroad -no_init -no_splash -threads 2 -exit grade/fast/check_outline.tcl
.PHONY: fast-outline-check fast-outline-check-test
fast-outline-check: fast-floorplan flow-floorplan
	REFERENCE_ODB=$(FAST_OUTLINE_REFERENCE) FAST_ODB=$(FAST_OUTLINE_ODB) $(FAST_OUTLINE_CHECK)

# The same check on a copy with the core one row lower, one west pin moved
# north and one scan pin on another layer must fail on each
FAST_OUTLINE_BAD = $(FAST_WORK)/tests/outline_bad
fast-outline-check-test: fast-floorplan flow-floorplan
	mkdir -p $(dir $(FAST_OUTLINE_BAD))
	GOOD_ODB=$(FAST_RESULTS)/2_floorplan.odb BAD_ODB=$(FAST_OUTLINE_BAD).odb \
	  $(FLOW_OPENROAD) grade/fast/outline_bad.tcl > $(FAST_OUTLINE_BAD)_edit.log
	! REFERENCE_ODB=$(FAST_OUTLINE_REFERENCE) FAST_ODB=$(FAST_OUTLINE_BAD).odb $(FAST_OUTLINE_CHECK) \
	  > $(FAST_OUTLINE_BAD).log 2>&1
	grep "^PASS die:" $(FAST_OUTLINE_BAD).log
	grep "^FAIL core:" $(FAST_OUTLINE_BAD).log
	grep "^FAIL pins:" $(FAST_OUTLINE_BAD).log
	grep "^  in_valid {M4 .*} -> {M4 " $(FAST_OUTLINE_BAD).log
	grep '^  scan_out\[3\] {M5 .*} -> {M6 ' $(FAST_OUTLINE_BAD).log
	echo "the outline check failed on the broken copy as it must"

# Own checks of the grade on its final database: floorplan and scan targets
# (utilization of the scan netlist at floorplan, keep-outs, pin sides, macro
# orientation, chains, routing layers, SLVT share), the outline against
# dpac's, scan shift through all 16 chains, reset-x and the clock report
# (skew, port registers within 5% of 800 ps, memory advance at FF)
FAST_GATE = GATE_RESULTS=$(FAST_RESULTS) GATE_ODB=$(FAST_RESULTS)/6_final.odb \
  GATE_CHAINS=$(FAST_RESULTS)/scan_chains.json GATE_WORK=build/gate-fast
.PHONY: fast-floorplan-check fast-scan-shift fast-reset-x fast-clock-report fast-own-checks signoff-fast
fast-floorplan-check: fast-final
	FLOORPLAN_ODB=$(FAST_RESULTS)/2_floorplan.odb PLACED_ODB=$(FAST_RESULTS)/6_final.odb \
	  FLOW_CONFIG=flow/config.mk $(FLOW_CHECK_FLOORPLAN)
	$(MAKE) --no-print-directory -o fast-floorplan fast-outline-check \
	  FAST_OUTLINE_ODB=$(FAST_RESULTS)/6_final.odb

fast-scan-shift: fast-final
	$(MAKE) --no-print-directory scan-shift $(FAST_GATE)

fast-reset-x: fast-final
	$(MAKE) --no-print-directory reset-x $(FAST_GATE)

FAST_CLOCK_STAGE = 6_final
fast-clock-report: fast-cts
	CLOCK_REPORT_STAGE=$(FAST_CLOCK_STAGE) $(FAST_RUN) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$(FAST_CLOCK_STAGE)

FAST_OWN_CHECKS = fast-floorplan-check fast-scan-shift fast-reset-x fast-clock-report
fast-own-checks: fast-final
	$(MAKE) --no-print-directory -k -o fast-final -o fast-cts $(FAST_OWN_CHECKS)

# The grade's level: its own checks, then every check of the command
signoff-fast: fast-final
	status=0; \
	$(MAKE) --no-print-directory -k -o fast-final -o fast-cts $(FAST_OWN_CHECKS) || status=1; \
	signoff run signoff/dpac_fast.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpac-fast || status=1; \
	exit $$status

.PHONY: release-fast
release-fast:
	signoff run signoff/dpac_fast.toml -j 8 --release --out $(SIGNOFF_OUT)/release-dpac-fast

# Hand-off views of the grade in build/handoff-fast, made by the released
# flow's view scripts with the grade's configuration and mode constraints;
# then read back, with every pin compared with the full outline's views
# (build/handoff), and every model compared with the block timed flat
FAST_HANDOFF = build/handoff-fast
.PHONY: fast-handoff fast-handoff-check fast-handoff-compare
fast-handoff: fast-final
	$(MAKE) --no-print-directory -o flow-final flow-handoff FLOW_WORK=$(FAST_WORK) FLOW_HANDOFF=$(FAST_HANDOFF) \
	  HANDOFF_CONSTRAINTS=constraints/fast "FLOW_ORFS=$(FAST_ORFS_BASE)"

FAST_HANDOFF_REFERENCE = build/handoff
fast-handoff-check:
	$(HANDOFF_CHECK) check --labels full fast $(FAST_HANDOFF_REFERENCE) $(FAST_HANDOFF)

fast-handoff-compare:
	set -o pipefail; $(HANDOFF_CHECK) compare --label fast $(FAST_HANDOFF) | tee $(FAST_HANDOFF)/compare.txt

# The released levels stay as built: every repository file that a stage of
# dpac, dpac-short, dpac-eco1 or dpac-short-eco1 read in release 1.2's build
# is unchanged since its commit, and matches the stage's stamp.
# RELEASED_ROOT is the clone in which RELEASED_STAMPS were made (empty: here).
RELEASED_COMMIT = d51aea8
RELEASED_ROOT =
RELEASED_BUILD = build
RELEASED_STAMPS = $(addprefix $(RELEASED_BUILD)/,flow/stamps eco-short/stamps eco1-flow/stamps eco1-patch/stamps \
  eco1-layout/stamps eco1-short-layout/stamps)
RELEASED_INPUTS = python3 scripts/stage_inputs.py $(if $(RELEASED_ROOT),--root $(RELEASED_ROOT))
.PHONY: released-inputs released-inputs-test
released-inputs:
	$(RELEASED_INPUTS) $(RELEASED_COMMIT) $(RELEASED_STAMPS)

# The same check on a copy of the synthesis stamp with one digest changed
# must fail
RELEASED_BAD = build/released-inputs-test
released-inputs-test:
	rm -rf $(RELEASED_BAD) && mkdir -p $(RELEASED_BAD)
	python3 -c 'import json, sys; stamp = json.load(open(sys.argv[1])); \
	  path = next(p for p in stamp["inputs"] if p.endswith("rtl/dpac_fft_butterfly.sv")); \
	  stamp["inputs"][path] = "0" * 64; json.dump(stamp, open(sys.argv[2], "w"))' \
	  $(RELEASED_BUILD)/flow/stamps/synth.json $(RELEASED_BAD)/synth.json
	! $(RELEASED_INPUTS) $(RELEASED_COMMIT) $(RELEASED_BAD) > $(RELEASED_BAD).log
	grep "^FAIL .*rtl/dpac_fft_butterfly.sv differs from the stamp" $(RELEASED_BAD).log
	echo "the input check failed on the changed stamp as it must"
