# Sign-off configuration of the level dpac-short-eco1: ECO 1 (checkerboard
# select) on the short outline. The design is the patched copy from make
# eco1-copy, and both ECO levels are proved against the same synthesized netlist
# of the patched RTL. That netlist and the ECO's database and GDS are made by the
# ECO stage.
include = "signoff/dpac-short-eco1.limits.toml"
name = "dpac-short-eco1"
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1-flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/eco1-short-layout/results/asap7/dpac/base/6_final.odb"
gds = "build/eco1-short-layout/results/asap7/dpac/base/6_final.gds"

[frozen]
start = "build/eco-short/results/asap7/dpac/base/6_final.odb"
keep = ["ports", "pins", "placement"]
# Swept by the patch, since the new site register replaces their select:
# _06790_, _06805_ and _06826_ lost every load to it, and _06789_ drove only
# them. The new registers, gates and hold buffers are no start cells, so
# placement does not compare them, and a name here that matches no change
# fails the check.
except = ["u_encode/_06789_", "u_encode/_06790_", "u_encode/_06805_", "u_encode/_06826_"]
reason = "ECO 1 keeps every start cell in place and removes only the four cells of the encode unit's old site select that its patch sweeps; the west, east and south pins keep their shapes"

[[mode]]
name = "func"
sdc = ["constraints/dpac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpac_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco1/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/eco1/src/tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement of the full-size layout"
