# Hand-off abstract LEF and netlist of the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set out $::env(HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $out/dpac.lef

# Fill, decap and tap cells have no timing view, and the layout holds them
write_verilog -remove_cells [find_physical_only_masters] $out/dpac.v
utl::info FLW 972 "Wrote $out/dpac.lef and $out/dpac.v."
