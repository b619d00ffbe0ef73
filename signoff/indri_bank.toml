# Bank partition sign-off
include = "signoff/indri_bank.limits.toml"
design = "designs/indri_bank.json"

[files]
synth = "build/indri_bank/synth.v"
odb = "build/indri_bank/final.odb"
gds = "build/indri_bank/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/indri_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/indri_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
