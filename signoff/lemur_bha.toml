# Sign-off configuration of the flat block; the specification's limits are included.
include = "signoff/lemur_bha.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lemur_bha/1_synth.v"
odb = "build/lemur_bha/6_final.odb"
gds = "build/lemur_bha/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Plan RAM: the kit's model has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

# Scan is stitched in the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the regional gates' test enable is scan_en"
