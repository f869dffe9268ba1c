# Sign-off configuration of the level dpac-eco1: ECO 1 (checkerboard select) on
# the full-size layout. The design is the patched copy from make eco1-copy. The
# synthesized netlist of the patched RTL and the ECO's database and GDS are made
# by the ECO stage.
include = "signoff/dpac-eco1.limits.toml"
name = "dpac-eco1"
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/eco1-flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/eco1-layout/dpac_eco1.odb"
gds = "build/eco1-layout/dpac_eco1.gds"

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
reason = "scan chains are stitched after global placement"
