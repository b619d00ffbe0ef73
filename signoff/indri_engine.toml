# Engine partition sign-off
include = "signoff/indri_engine.limits.toml"
design = "designs/indri_engine.json"

[files]
synth = "build/indri_engine/synth.v"
odb = "build/indri_engine/final.odb"
gds = "build/indri_engine/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/indri_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/indri_engine.shift.sdc"]

# Port budgets, derived from the top's crossing budget in the partition constraints
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.828]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# Simulated in the top's bench, where this partition is tested
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
