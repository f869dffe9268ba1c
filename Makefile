# DPAC encoder: model, bench, flow and sign-off, run from the repository root
SHELL = /bin/bash
export TMPDIR = /tmp

SIGNOFF = signoff run signoff/dpac.toml
SIGNOFF_OUT = build/signoff
# Flags of the sign-off runs of `make signoff`. The release bars need a run
# of their own (`make release`), which compares its figures with the record.
SIGNOFF_FLAGS = --record

.PHONY: release test ci model-test transpose-check cases bench function early floorplan-check signoff

include flow/flow.mk
include tb/gate/gate.mk
include eco/short/short.mk
include eco/eco1/eco1.mk
include grade/fast/fast.mk

# Model
model-test:
	python3 -m pytest -q -p no:cacheprovider model

# The check must pass on the specified packing and fail on row and column neighbours
transpose-check:
	python3 model/check_transpose.py
	! python3 model/check_transpose.py --packing row
	! python3 model/check_transpose.py --packing column

# Bench cases from the model
cases:
	python3 tests/gen_cases.py

# Lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed database
early: flow-global-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off of every level: each outline's flow to GDS, ECO 1 on both and
# the 1.25 GHz grade, the project's own checks, then every check of the
# sign-off command. Every part runs before the verdict, and the command writes
# its figures to runs/signoff.csv. The levels go one after the other, since
# each routes the whole block.
SIGNOFF_LEVELS = signoff-full signoff-short signoff-eco1 signoff-fast
.PHONY: signoff-full
signoff:
	status=0; \
	for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory $$level || status=1; done; \
	exit $$status

OWN_CHECKS = floorplan-check scan-shift reset-x flow-clock-report
signoff-full: flow-final
	status=0; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) FLOW_CLOCK_STAGE=6_final \
	  FLOORPLAN_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb GATE_ODB=$(FLOW_RESULTS)/6_final.odb \
	  GATE_WORK=build/gate-final || status=1; \
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpac || status=1; \
	exit $$status

# Early sign-off of the other levels: constraints and taps, with ideal
# clocks. The short outline is judged on the database that its ECO script
# places, the ECO levels on ECO 1's synthesized netlist, and the grade on its
# own synthesized netlist.
.PHONY: early-short early-eco1 early-short-eco1 early-fast
early-short: eco-short-global-place
	signoff run signoff/dpac_short.toml --early $(ECO_SHORT_RESULTS)/3_3_place_gp.odb \
	  --out $(SIGNOFF_OUT)/early-dpac-short
early-eco1: eco1-synth
	signoff run signoff/dpac_eco1.toml --early $(ECO1_FLOW_WORK)/results/asap7/dpac/base/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/early-dpac-eco1
early-short-eco1: eco1-synth
	signoff run signoff/dpac_short_eco1.toml --early $(ECO1_FLOW_WORK)/results/asap7/dpac/base/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/early-dpac-short-eco1
early-fast: fast-synth
	signoff run signoff/dpac_fast.toml --early $(FAST_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early-dpac-fast

# Continuous integration: the RTL checks, the layout checks and the other
# levels side by side. The globally placed database is made once, with the
# flow's stages one at a time, then every layout check that reads it runs at
# the same time as the others. ECO 1's copy is made once, by its bench run,
# and the ECO levels' and the grade's syntheses and early runs then use it.
CI_FUNCTION = model-test transpose-check function
CI_LAYOUT = flow-ci flow-ci-test early floorplan-check floorplan-check-test \
  eco-short-floorplan-check eco-short-floorplan-check-test early-short \
  scan-shift scan-shift-test reset-x reset-x-test
CI_LEVELS = eco1-synth fast-synth early-eco1 early-short-eco1 early-fast
.PHONY: ci-function ci-layout ci-levels
test: ci
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-layout ci-levels
ci-function:
	$(MAKE) --no-print-directory -j1 $(CI_FUNCTION)
ci-layout:
	$(MAKE) --no-print-directory -j1 flow-global-place
	$(MAKE) --no-print-directory -j4 -O $(CI_LAYOUT)
ci-levels:
	$(MAKE) --no-print-directory -j1 eco1-bench
	$(MAKE) --no-print-directory -j1 -o eco1-copy $(CI_LEVELS)

# Release bars of every level, once make signoff has run. The command
# compares a release's figures with the recorded ones, so it takes a run of
# its own.
.PHONY: release-full release-short release-eco1 release-short-eco1
release: release-full release-short release-eco1 release-short-eco1 release-fast
release-full:
	$(SIGNOFF) -j 8 --release --out $(SIGNOFF_OUT)/release-dpac
release-short:
	signoff run signoff/dpac_short.toml -j 8 --release --out $(SIGNOFF_OUT)/release-dpac-short
release-eco1:
	signoff run signoff/dpac_eco1.toml -j 8 --release --out $(SIGNOFF_OUT)/release-dpac-eco1
release-short-eco1:
	signoff run signoff/dpac_short_eco1.toml -j 8 --release --out $(SIGNOFF_OUT)/release-dpac-short-eco1
