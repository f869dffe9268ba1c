# Sign-off configuration of the level dpac-fast: the released function (the
# frozen RTL with ECO 1's patches, in the grade's own copy) at 1.25 GHz in the
# full outline of dpac
include = "signoff/dpac-fast.limits.toml"
name = "dpac-fast"
design = "build/fast/src/design.json"
patience = 4

[files]
synth = "build/fast-flow/results/asap7/dpac/base/1_2_yosys.v"
odb = "build/fast-flow/results/asap7/dpac/base/6_final.odb"
gds = "build/fast-flow/results/asap7/dpac/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/dpac_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/dpac_shift.sdc"]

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
