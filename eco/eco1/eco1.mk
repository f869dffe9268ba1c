# ECO 1, checkerboard select: the frozen sources and the ECO's patches in a copy,
# made again on every call

ECO1_SRC = build/eco1/src

.PHONY: eco1-copy eco1-bench
eco1-copy:
	python3 eco/eco1/prepare.py $(ECO1_SRC)

# Lock, design and bench of the patched copy
eco1-bench: eco1-copy
	signoff run signoff/dpac_eco1.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/eco1-bench

# Synthesis of the patched copy with the frozen flow's settings: the netlist
# that the ECO levels are proved against
ECO1_FLOW_WORK = build/eco1-flow
.PHONY: eco1-synth
eco1-synth: eco1-copy
	$(MAKE) --no-print-directory flow-synth FLOW_DESIGN_JSON=$(ECO1_SRC)/flow_design.json FLOW_WORK=$(ECO1_FLOW_WORK)

# Functional patch of the frozen netlist into the patched one: registers and
# cells to add, loads to move and dead cells to sweep
ECO1_PATCH_WORK = build/eco1-patch
ECO1_PATCH = $(ECO1_PATCH_WORK)/patch.json
ECO1_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_NETLISTS = --old $(FLOW_RESULTS)/1_2_yosys.v --new $(ECO1_FLOW_WORK)/results/asap7/dpac/base/1_2_yosys.v \
  --lib-dir $(ECO1_LIB_DIR)
.PHONY: eco1-patch eco1-patch-check eco1-patch-check-test
eco1-patch: eco1-synth flow-synth
	mkdir -p $(ECO1_PATCH_WORK)
	$(FLOW_STAGE) patch $(ECO1_PATCH_WORK)/stamps \
	  --inputs $(FLOW_RESULTS)/1_2_yosys.v $(ECO1_FLOW_WORK)/results/asap7/dpac/base/1_2_yosys.v \
	    eco/eco1/netlist_patch.py \
	  --outputs $(ECO1_PATCH) \
	  -- "python3 eco/eco1/netlist_patch.py $(ECO1_NETLISTS) --out $(ECO1_PATCH) \
	    --report $(ECO1_PATCH_WORK)/patch.txt > $(ECO1_PATCH_WORK)/patch.log 2>&1"

# The patched frozen netlist proved against the new one by ABC's cec, input
# by input, with the patch's names looked up in the placed databases
ECO1_PATCH_CHECK = python3 eco/eco1/check_patch.py --patch $(ECO1_PATCH) $(ECO1_NETLISTS)
eco1-patch-check: eco1-patch
	$(ECO1_PATCH_CHECK) --prove all --odb $(FLOW_RESULTS)/3_place.odb --work $(ECO1_PATCH_WORK)/check \
	  > $(ECO1_PATCH_WORK)/check.log
	tail -3 $(ECO1_PATCH_WORK)/check.log

# The check must fail on each kind of broken patch
eco1-patch-check-test: eco1-patch
	for kind in drop-move swap-select wrong-clock drop-cell keep-swept swap-pins; do \
	  ! $(ECO1_PATCH_CHECK) --prove touched --mutate $$kind --work $(ECO1_PATCH_WORK)/check-$$kind \
	    > $(ECO1_PATCH_WORK)/check-$$kind.log || { echo "the check passed a patch broken by $$kind"; exit 1; }; \
	  grep -m1 "^FAIL" $(ECO1_PATCH_WORK)/check-$$kind.log; \
	done
	echo "the patch check failed on every broken patch as it must"

# Layout of ECO 1 on the routed final database of each outline. An
# outline's work folder takes the ECO stage's file names, so that the
# stage's placement, route and rule check run unchanged: 5_route.odb is a
# copy of the base's 6_final.odb, and layout.tcl writes 5_eco.odb. The
# route is the ECO stage's whole-block route (about 24 GB and 70 minutes),
# so a layout run must run alone. The final report and GDS are then made
# from 6_1_fill.odb as in the base's final stage.
ECO1_SCAN_POINTS = eco/eco1/scan_points.json
ECO1_CHAINS = $(FLOW_RESULTS)/scan_chains.json
ECO1_WORK = build/eco1-layout
ECO1_SHORT_WORK = build/eco1-short-layout
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/dpac/base
ECO1_SHORT_RESULTS = $(ECO1_SHORT_WORK)/results/asap7/dpac/base
ECO1_LAYOUT_INPUTS = $(ECO1_PATCH) $(ECO1_SCAN_POINTS) $(ECO1_CHAINS) eco/eco1/layout.tcl \
  eco/eco1/route.tcl eco/eco1/check_route.tcl $(FLOW_ECO_INPUTS)
# Every signal net is routed again on its guide (route.tcl), with the flow's
# own limit of router passes
ECO1_ROUTE_ITERATIONS = 64
ECO1_FINAL_INPUTS = flow/config.mk flow/final.mk flow/scripts/set_rc.tcl flow/scripts/extraction_rc.tcl \
  flow/scripts/final_corners.tcl

# $(call eco1_orfs,work folder)
eco1_orfs = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(FLOW_DESIGN_JSON)) \
	WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# $(call eco1_layout_run,work folder,base results folder,route 1 or 0)
eco1_layout_run = mkdir -p $(1)/results/asap7/dpac/base && \
	cp $(2)/6_final.odb $(1)/results/asap7/dpac/base/5_route.odb && \
	cp $(2)/6_final.sdc $(1)/results/asap7/dpac/base/5_route.sdc && \
	ECO1_ROUTE=$(3) ECO1_PATCH=$(ECO1_PATCH) ECO1_SCAN_POINTS=$(ECO1_SCAN_POINTS) ECO1_CHAINS=$(ECO1_CHAINS) \
	ECO1_BASE_SPEF=$(2)/6_final.spef ECO1_HOLD_SDC=$(FLOW_ECO_HOLD_SDC) \
	ECO_HOLD_SETUP_MARGIN=$(FLOW_ECO_HOLD_SETUP_MARGIN) ECO_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
	$(call eco1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/eco1/layout.tcl RUN_LOG_NAME_STEM=5_eco1_1_layout

# $(call eco1_layout_steps,work folder,base results folder)
eco1_layout_steps = $(call eco1_layout_run,$(1),$(2),1) && \
	$(call eco1_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/eco/eco1/check_route.tcl RUN_LOG_NAME_STEM=5_eco1_2_check

# $(call eco1_final_steps,work folder)
eco1_final_steps = cp $(1)/results/asap7/dpac/base/5_eco.odb $(1)/results/asap7/dpac/base/6_1_fill.odb && \
	$(call eco1_orfs,$(1)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: eco1-layout eco1-short-layout eco1-layout-edit
eco1-layout: flow-final eco1-patch
	$(FLOW_STAGE) layout $(ECO1_WORK)/stamps \
	  --inputs $(addprefix $(FLOW_RESULTS)/6_final.,odb sdc spef) $(ECO1_LAYOUT_INPUTS) \
	  --outputs $(ECO1_RESULTS)/5_eco.odb $(ECO1_RESULTS)/scan_chains.json \
	  -- "$(call eco1_layout_steps,$(ECO1_WORK),$(FLOW_RESULTS))"
	$(FLOW_STAGE) final $(ECO1_WORK)/stamps \
	  --inputs $(ECO1_RESULTS)/5_eco.odb $(ECO1_RESULTS)/5_route.sdc $(ECO1_FINAL_INPUTS) \
	  --outputs $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds \
	  -- "$(call eco1_final_steps,$(ECO1_WORK))"

eco1-short-layout: eco-short-final eco1-patch
	$(FLOW_STAGE) layout $(ECO1_SHORT_WORK)/stamps \
	  --inputs $(addprefix $(ECO_SHORT_RESULTS)/6_final.,odb sdc spef) $(ECO1_LAYOUT_INPUTS) \
	  --outputs $(ECO1_SHORT_RESULTS)/5_eco.odb $(ECO1_SHORT_RESULTS)/scan_chains.json \
	  -- "$(call eco1_layout_steps,$(ECO1_SHORT_WORK),$(ECO_SHORT_RESULTS))"
	$(FLOW_STAGE) final $(ECO1_SHORT_WORK)/stamps \
	  --inputs $(ECO1_SHORT_RESULTS)/5_eco.odb $(ECO1_SHORT_RESULTS)/5_route.sdc $(ECO1_FINAL_INPUTS) \
	  --outputs $(ECO1_SHORT_RESULTS)/6_final.odb $(ECO1_SHORT_RESULTS)/6_final.gds \
	  -- "$(call eco1_final_steps,$(ECO1_SHORT_WORK))"

# The route check must fail on a routed list that lacks one routed net, on a
# marker in the router's report and on a report line that it cannot read.
# ECO1_ROUTE_TEST_RESULTS holds a routed ECO (5_eco.odb, 5_eco_routed.txt).
ECO1_ROUTE_TEST_RESULTS = $(ECO1_RESULTS)
ECO1_ROUTE_TEST = build/eco1-route-check-test
ECO1_ROUTE_MARKER = violation type: Metal Spacing\n\tsrcs: net:scan_enable_1_118 net:VSS\n\tbbox = (83.4840, 111.7490) - (83.5020, 111.7630) on Layer M3
.PHONY: eco1-route-check-test
eco1-route-check-test:
	set -e; for case in missing marker unread; do \
	  work=$(ECO1_ROUTE_TEST)/$$case; rm -rf $$work; \
	  results=$$work/results/asap7/dpac/base; reports=$$work/reports/asap7/dpac/base; \
	  mkdir -p $$results $$reports; \
	  ln -s $(abspath $(ECO1_ROUTE_TEST_RESULTS))/5_eco.odb $$results/5_eco.odb; \
	  cp $(ECO1_ROUTE_TEST_RESULTS)/5_eco_routed.txt $$results/5_eco_routed.txt; \
	  : > $$reports/5_eco_drc.rpt; \
	  case $$case in \
	    missing) sed -i 1d $$results/5_eco_routed.txt; code=FLW-1026;; \
	    marker) printf '$(ECO1_ROUTE_MARKER)\n' > $$reports/5_eco_drc.rpt; code=FLW-1007;; \
	    unread) printf 'no marker here\n' > $$reports/5_eco_drc.rpt; code=FLW-1014;; \
	  esac; \
	  if $(call eco1_orfs,$$work) run RUN_SCRIPT=$(CURDIR)/eco/eco1/check_route.tcl \
	    RUN_LOG_NAME_STEM=check > $$work.log 2>&1; then \
	    echo "check_route.tcl passed the $$case case"; exit 1; fi; \
	  grep -m1 "$$code" $$work.log || { echo "check_route.tcl failed the $$case case without $$code"; exit 1; }; \
	done
	echo "the route check failed on every bad input as it must"

# Patch, placement, clocks, scan and hold of one outline without the route,
# for a look at the change before the route's budget is spent: 5_eco1_edit.odb,
# the report 5_eco1.rpt and scan_chains.json in ECO1_EDIT_WORK
ECO1_EDIT_BASE = $(FLOW_RESULTS)
ECO1_EDIT_WORK = build/eco1-layout-edit
eco1-layout-edit:
	$(call eco1_layout_run,$(ECO1_EDIT_WORK),$(ECO1_EDIT_BASE),0)

# Both outlines must end with the same chain list, and the comparison must
# fail on a list with two registers of chain 0 swapped
eco1_same_chains = python3 -c 'import json, sys; \
	first, second = (json.load(open(path))["chains"] for path in sys.argv[1:]); \
	differ = [one["scan_in"] for one, other in zip(first, second) if one != other]; \
	differ += [] if len(first) == len(second) else ["the number of chains"]; \
	print("ECO 1 chain lists " + ("differ in " + ", ".join(differ) if differ else "are the same")); \
	sys.exit(1 if differ else 0)' $(1) $(2)
ECO1_CHAINS_BAD = $(ECO1_WORK)/tests/scan_chains_swapped.json
.PHONY: eco1-chains-check eco1-chains-check-test
eco1-chains-check: eco1-layout eco1-short-layout
	$(call eco1_same_chains,$(ECO1_RESULTS)/scan_chains.json,$(ECO1_SHORT_RESULTS)/scan_chains.json)

eco1-chains-check-test: eco1-layout
	mkdir -p $(dir $(ECO1_CHAINS_BAD))
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); names = data["chains"][0]["registers"]; \
	  names[0], names[1] = names[1], names[0]; json.dump(data, open(sys.argv[2], "w"))' \
	  $(ECO1_RESULTS)/scan_chains.json $(ECO1_CHAINS_BAD)
	! $(call eco1_same_chains,$(ECO1_RESULTS)/scan_chains.json,$(ECO1_CHAINS_BAD)) > $(ECO1_CHAINS_BAD).log
	grep "differ in scan_in\[0\]$$" $(ECO1_CHAINS_BAD).log

# Scan shift of each outline's ECO database, both along the full outline's
# ECO chain list
.PHONY: eco1-scan-shift eco1-short-scan-shift
eco1-scan-shift: eco1-layout
	$(MAKE) --no-print-directory scan-shift GATE_RESULTS=$(ECO1_RESULTS) GATE_ODB=$(ECO1_RESULTS)/6_final.odb \
	  GATE_CHAINS=$(ECO1_RESULTS)/scan_chains.json GATE_WORK=build/gate-eco1

eco1-short-scan-shift: eco1-short-layout eco1-layout
	$(MAKE) --no-print-directory scan-shift GATE_RESULTS=$(ECO1_SHORT_RESULTS) \
	  GATE_ODB=$(ECO1_SHORT_RESULTS)/6_final.odb GATE_CHAINS=$(ECO1_RESULTS)/scan_chains.json \
	  GATE_WORK=build/gate-eco1-short

# Clock report of each outline's ECO database: skew, port registers and the
# memory clock advance at FF after the ECO's route
.PHONY: eco1-clock-report eco1-short-clock-report
eco1-clock-report: eco1-layout
	$(MAKE) --no-print-directory -o flow-cts flow-clock-report FLOW_WORK=$(ECO1_WORK) FLOW_CLOCK_STAGE=6_final

eco1-short-clock-report: eco1-short-layout
	$(MAKE) --no-print-directory -o flow-cts flow-clock-report FLOW_WORK=$(ECO1_SHORT_WORK) FLOW_CLOCK_STAGE=6_final

# ECO 1's cell and pin targets on each outline's final ECO database against
# its base: every new register in a chain, the removed cells exactly the
# patch's swept list, no start cell moved or resized, and every port's shapes
# unchanged. The report lists the cells that the frozen tables name.
ECO1_TARGETS = openroad -no_init -no_splash -threads 2 -exit eco/eco1/targets.tcl
.PHONY: eco1-targets eco1-short-targets eco1-targets-test
eco1-targets: eco1-layout
	ECO1_PATCH=$(ECO1_PATCH) ECO1_CHAINS=$(ECO1_RESULTS)/scan_chains.json ECO1_BASE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  ECO1_ODB=$(ECO1_RESULTS)/6_final.odb ECO1_REPORT=$(ECO1_WORK)/targets.rpt $(ECO1_TARGETS)

eco1-short-targets: eco1-short-layout
	ECO1_PATCH=$(ECO1_PATCH) ECO1_CHAINS=$(ECO1_SHORT_RESULTS)/scan_chains.json \
	  ECO1_BASE_ODB=$(ECO_SHORT_RESULTS)/6_final.odb ECO1_ODB=$(ECO1_SHORT_RESULTS)/6_final.odb \
	  ECO1_REPORT=$(ECO1_SHORT_WORK)/targets.rpt $(ECO1_TARGETS)

# The base itself in place of its ECO database must fail
eco1-targets-test: eco1-layout
	mkdir -p $(ECO1_WORK)/tests
	! ECO1_PATCH=$(ECO1_PATCH) ECO1_CHAINS=$(ECO1_RESULTS)/scan_chains.json ECO1_BASE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  ECO1_ODB=$(FLOW_RESULTS)/6_final.odb ECO1_REPORT=$(ECO1_WORK)/tests/targets_base.rpt $(ECO1_TARGETS) \
	  > $(ECO1_WORK)/tests/targets_base.log
	grep "^FAIL removed cells" $(ECO1_WORK)/tests/targets_base.log
	grep -c "^FAIL new register" $(ECO1_WORK)/tests/targets_base.log
	echo "the target check failed on the base database as it must"

# Four-state reset simulation of each ECO database
.PHONY: eco1-reset-x eco1-short-reset-x
eco1-reset-x: eco1-layout
	$(MAKE) --no-print-directory reset-x GATE_RESULTS=$(ECO1_RESULTS) GATE_ODB=$(ECO1_RESULTS)/6_final.odb \
	  GATE_WORK=build/gate-eco1

eco1-short-reset-x: eco1-short-layout
	$(MAKE) --no-print-directory reset-x GATE_RESULTS=$(ECO1_SHORT_RESULTS) GATE_ODB=$(ECO1_SHORT_RESULTS)/6_final.odb \
	  GATE_WORK=build/gate-eco1-short

# Sign-off of the ECO levels: ECO 1's own checks on each outline, then every
# check of the command. The layouts come first, one at a time, since each
# routes the whole block.
ECO1_OWN_CHECKS_FULL = eco1-targets eco1-scan-shift eco1-reset-x eco1-clock-report
ECO1_OWN_CHECKS_SHORT = eco1-short-targets eco1-chains-check eco1-short-scan-shift eco1-short-reset-x \
  eco1-short-clock-report
ECO1_OWN_CHECKS = $(ECO1_OWN_CHECKS_FULL) $(ECO1_OWN_CHECKS_SHORT)
.PHONY: signoff-eco1 signoff-eco1-full signoff-eco1-short eco1-own-checks
eco1-own-checks: eco1-layout eco1-short-layout
	$(MAKE) --no-print-directory -k -o eco1-layout -o eco1-short-layout $(ECO1_OWN_CHECKS)

# Each ECO level: its own checks, then signoff
signoff-eco1: signoff-eco1-full signoff-eco1-short

signoff-eco1-full: eco1-layout
	status=0; \
	$(MAKE) --no-print-directory -k -o eco1-layout $(ECO1_OWN_CHECKS_FULL) || status=1; \
	signoff run signoff/dpac_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpac-eco1 || status=1; \
	exit $$status

signoff-eco1-short: eco1-short-layout eco1-layout
	status=0; \
	$(MAKE) --no-print-directory -k -o eco1-layout -o eco1-short-layout $(ECO1_OWN_CHECKS_SHORT) || status=1; \
	signoff run signoff/dpac_short_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpac-short-eco1 || status=1; \
	exit $$status

# Hand-off views of both ECO outlines, with the full outline's ECO chain list,
# which both keep, read back and compared as for the bases
.PHONY: eco1-handoff eco1-short-handoff eco1-handoff-check eco1-handoff-compare
eco1-handoff: eco1-layout
	$(MAKE) --no-print-directory -o flow-final flow-handoff FLOW_WORK=$(ECO1_WORK) \
	  FLOW_HANDOFF=build/handoff-eco1 HANDOFF_CHAINS=$(ECO1_RESULTS)/scan_chains.json \
	  HANDOFF_SPEF=$(ECO1_RESULTS)/6_final.spef

eco1-short-handoff: eco1-short-layout eco1-layout
	$(MAKE) --no-print-directory -o flow-final flow-handoff FLOW_WORK=$(ECO1_SHORT_WORK) \
	  FLOW_HANDOFF=build/handoff-short-eco1 HANDOFF_CHAINS=$(ECO1_RESULTS)/scan_chains.json \
	  HANDOFF_SPEF=$(ECO1_SHORT_RESULTS)/6_final.spef

eco1-handoff-check:
	$(HANDOFF_CHECK) check build/handoff-eco1 build/handoff-short-eco1

eco1-handoff-compare:
	set -o pipefail; $(HANDOFF_CHECK) compare --label eco1 build/handoff-eco1 | tee build/handoff-eco1/compare.txt
	set -o pipefail; $(HANDOFF_CHECK) compare --label short-eco1 build/handoff-short-eco1 \
	  | tee build/handoff-short-eco1/compare.txt

# Setup of the stage-20 sum at SS on each ECO database: every path, and the
# paths from the new site register
.PHONY: eco1-select-timing eco1-short-select-timing
eco1_select_timing = ECO1_SDC=$(CURDIR)/constraints/dpac_func.sdc $(call eco1_orfs,$(1)) CORNERS=slow NUM_CORES=2 \
	run RUN_SCRIPT=$(CURDIR)/eco/eco1/select_timing.tcl RUN_LOG_NAME_STEM=select_timing
eco1-select-timing: eco1-layout
	$(call eco1_select_timing,$(ECO1_WORK)) | grep "^ECO1 select"

eco1-short-select-timing: eco1-short-layout
	$(call eco1_select_timing,$(ECO1_SHORT_WORK)) | grep "^ECO1 select"
