# Gate-level scan shift and reset simulations on a placed database

GATE_RESULTS ?= $(FLOW_RESULTS)
GATE_ODB ?= $(GATE_RESULTS)/3_3_place_gp.odb
GATE_CHAINS ?= $(GATE_RESULTS)/scan_chains.json
GATE_WORK ?= build/gate
GATE_TESTS = $(GATE_WORK)/tests
GATE_TIMEOUT = 900

GATE_OPENROAD = openroad -no_init -no_splash -threads 2 -exit
GATE_NETLIST = $(GATE_WORK)/dpac.v
GATE_LENGTHS = $(GATE_WORK)/chain_lengths.txt
GATE_ORDER = $(GATE_WORK)/chain_order.svh
GATE_CELLS = $(GATE_WORK)/cells.v
GATE_MODELS = $(GATE_CELLS) tb/gate/icg_model.v tb/models/fakeram7_128x64.v tb/models/fakeregfile_128x64.v
GATE_IVERILOG = iverilog -g2012 -I $(GATE_WORK)
GATE_VVP = timeout $(GATE_TIMEOUT) vvp -n

.PHONY: scan-shift scan-shift-test reset-x reset-x-test

# Cell models
# Yosys builds them from the slow-corner Liberty files of both threshold
# flavours. Their flops update in the nonblocking region, so they cannot race
# behind clock buffers and gates. The kit's own Verilog models cover RVT only,
# their primitive flops give no such guarantee, and they run at half the speed.
GATE_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO OA INVBUF SIMPLE SEQ, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(GATE_CELLS): $(GATE_LIBERTY) tb/gate/cell_models.py
	test -n "$(GATE_LIBERTY)"
	mkdir -p $(GATE_WORK)/lib
	for lib in $(GATE_LIBERTY); do zcat -f $$lib > $(GATE_WORK)/lib/$$(basename $$lib .gz); done
	yosys -q -l $(GATE_WORK)/cells.log \
	  -p "read_liberty -ignore_miss_func $(GATE_WORK)/lib/*.lib; write_verilog -noattr $(GATE_WORK)/cells_liberty.v"
	python3 tb/gate/cell_models.py $(GATE_WORK)/cells_liberty.v $@

# The flow's own database, built first when it is missing
ifeq ($(GATE_RESULTS),$(FLOW_RESULTS))
$(GATE_ODB) $(GATE_CHAINS): | flow-global-place
	test -f $@
endif

# Netlist and chain list
$(GATE_NETLIST): $(GATE_ODB) tb/gate/write_netlist.tcl
	mkdir -p $(GATE_WORK)
	GATE_ODB=$< GATE_NETLIST=$@ $(GATE_OPENROAD) tb/gate/write_netlist.tcl > $(GATE_WORK)/netlist.log

$(GATE_LENGTHS) $(GATE_ORDER) &: $(GATE_CHAINS) $(GATE_NETLIST) tb/gate/chain_list.py
	python3 tb/gate/chain_list.py $(GATE_CHAINS) $(GATE_NETLIST) $(GATE_LENGTHS) $(GATE_ORDER)

# Scan shift
$(GATE_WORK)/scan_shift.vvp: tb/gate/scan_shift_tb.sv $(GATE_ORDER) $(GATE_MODELS) $(GATE_NETLIST)
	$(GATE_IVERILOG) -s scan_shift_tb -o $@ tb/gate/scan_shift_tb.sv $(GATE_MODELS) $(GATE_NETLIST)

scan-shift: $(GATE_WORK)/scan_shift.vvp $(GATE_LENGTHS)
	$(GATE_VVP) $< +lengths=$(GATE_LENGTHS) +memory_checks_off > $(GATE_WORK)/scan_shift.log; \
	  status=$$?; cat $(GATE_WORK)/scan_shift.log; test $$status -eq 0
	grep -q "^scan shift: PASS" $(GATE_WORK)/scan_shift.log

# Chains 3 and 9 swapped and chain 12 cut must fail, each as planted
$(GATE_TESTS)/scan_broken.v: $(GATE_ODB) $(GATE_CHAINS) tb/gate/write_netlist.tcl tests/cases/scan_chain_bad.tcl
	mkdir -p $(GATE_TESTS)
	GATE_ODB=$< GATE_NETLIST=$@ GATE_CHAINS=$(GATE_CHAINS) GATE_EDITS=tests/cases/scan_chain_bad.tcl \
	  $(GATE_OPENROAD) tb/gate/write_netlist.tcl > $(GATE_TESTS)/scan_broken_edit.log

$(GATE_TESTS)/scan_broken.vvp: tb/gate/scan_shift_tb.sv $(GATE_ORDER) $(GATE_MODELS) $(GATE_TESTS)/scan_broken.v
	$(GATE_IVERILOG) -s scan_shift_tb -o $@ tb/gate/scan_shift_tb.sv $(GATE_MODELS) $(GATE_TESTS)/scan_broken.v

scan-shift-test: $(GATE_TESTS)/scan_broken.vvp $(GATE_LENGTHS)
	! $(GATE_VVP) $< +lengths=$(GATE_LENGTHS) +memory_checks_off > $(GATE_TESTS)/scan_broken.log
	grep "FAIL\|follows\|order" $(GATE_TESTS)/scan_broken.log
	grep -q "^scan shift: FAIL" $(GATE_TESTS)/scan_broken.log
	grep -q "^chain 3: scan_out\[3\] follows scan_in\[9\]" $(GATE_TESTS)/scan_broken.log
	grep -q "^chain 9: scan_out\[9\] follows scan_in\[3\]" $(GATE_TESTS)/scan_broken.log
	grep -q "^chain 12: FAIL .* [1-9][0-9]* unknown" $(GATE_TESTS)/scan_broken.log

# Reset from unknown register contents
$(GATE_WORK)/reset_x.vvp: tb/gate/reset_x_tb.sv $(GATE_MODELS) $(GATE_NETLIST)
	$(GATE_IVERILOG) -s reset_x_tb -o $@ tb/gate/reset_x_tb.sv $(GATE_MODELS) $(GATE_NETLIST)

reset-x: $(GATE_WORK)/reset_x.vvp
	$(GATE_VVP) $< > $(GATE_WORK)/reset_x.log; \
	  status=$$?; cat $(GATE_WORK)/reset_x.log; test $$status -eq 0
	grep -q "^reset x: PASS" $(GATE_WORK)/reset_x.log

# The register behind out_line_end without its reset must fail
$(GATE_TESTS)/reset_broken.v: $(GATE_ODB) tb/gate/write_netlist.tcl tests/cases/reset_bad.tcl
	mkdir -p $(GATE_TESTS)
	GATE_ODB=$< GATE_NETLIST=$@ GATE_EDITS=tests/cases/reset_bad.tcl \
	  $(GATE_OPENROAD) tb/gate/write_netlist.tcl > $(GATE_TESTS)/reset_broken_edit.log

$(GATE_TESTS)/reset_broken.vvp: tb/gate/reset_x_tb.sv $(GATE_MODELS) $(GATE_TESTS)/reset_broken.v
	$(GATE_IVERILOG) -s reset_x_tb -o $@ tb/gate/reset_x_tb.sv $(GATE_MODELS) $(GATE_TESTS)/reset_broken.v

reset-x-test: $(GATE_TESTS)/reset_broken.vvp
	! $(GATE_VVP) $< > $(GATE_TESTS)/reset_broken.log
	grep "FAIL" $(GATE_TESTS)/reset_broken.log
	grep -q "^reset x: FAIL" $(GATE_TESTS)/reset_broken.log
	grep -q "^out_line_end: FAIL" $(GATE_TESTS)/reset_broken.log
