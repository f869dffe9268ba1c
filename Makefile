# DPAC encoder: model, bench, flow and sign-off, run from the repository root
SHELL = /bin/bash
export TMPDIR = /tmp

SIGNOFF = signoff run signoff/dpac.toml
SIGNOFF_OUT = build/signoff

.PHONY: test ci model-test transpose-check cases bench function early floorplan-check signoff

include flow/flow.mk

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

# Lock, design, bench and mutants
function:
	$(SIGNOFF) --only lock,design,bench,mutants -j 4 --out $(SIGNOFF_OUT)/function

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed database
early: flow-global-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Continuous integration
test: ci
ci: model-test transpose-check function flow-ci flow-ci-test early floorplan-check floorplan-check-test
