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

# Scan ports in the functional mode: the tester is idle, and each chain's ends
# are held to the budget of its clock's own interface.
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["scan_in[17]", "scan_out[17]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
