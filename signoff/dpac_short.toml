# Sign-off configuration of the short outline: the level dpac with its limits,
# the same frozen netlist in the outline without the north strip (make
# eco-short-final). Macros, cells and the clock tree are placed anew; the logic,
# the ports and the pin shapes stay those of the full-size layout.
include = "signoff/dpac-short.limits.toml"
name = "dpac-short"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/eco-short/results/asap7/dpac/base/6_final.odb"
gds = "build/eco-short/results/asap7/dpac/base/6_final.gds"

[frozen]
start = "build/flow/results/asap7/dpac/base/6_final.odb"
keep = ["ports", "logic", "pins"]
reason = "the short outline takes the full-size layout's netlist and its scan chains unchanged; only sizes and buffers may differ, and the west, east and south pins keep their shapes"

[[mode]]
name = "func"
sdc = ["constraints/dpac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpac_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement of the full-size layout"
