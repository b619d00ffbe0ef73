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

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
