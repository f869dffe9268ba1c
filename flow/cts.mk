# Clock tree

export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_detach_memories.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_memory_tap.tcl

# Repair runs in the hook, once the port budgets follow the tree.
# ORFS unsets SDC_FILE by then, so the hook reads it under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE = $(SDC_FILE)

# Repair margin, after the tree and at global route
export HOLD_SLACK_MARGIN = 10
