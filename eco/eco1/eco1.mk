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
