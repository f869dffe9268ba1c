# Sign-off configuration of the level dpac
include = "signoff/dpac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dpac/base/6_final.odb"
gds = "build/flow/results/asap7/dpac/base/6_final.gds"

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
reason = "scan chains are stitched after global placement"
