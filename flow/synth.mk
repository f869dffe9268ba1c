# Synthesis

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# Scan flop swap on the synthesized netlist
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Register arrays to flip-flops word by word, ahead of Yosys's memory passes
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_registers.tcl
