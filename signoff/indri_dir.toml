# Top-level sign-off, with the partitions as hardened blocks
include = "signoff/indri_dir.limits.toml"
design = "designs/indri_dir.json"

[files]
synth = "build/indri_dir/synth.v"
odb = "build/indri_dir/final.odb"
gds = "build/indri_dir/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/indri_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/indri_dir.shift.sdc"]

# Scan ports in the functional mode and link ports in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "indri_bank"
lef = "build/indri_bank/views/indri_bank.lef"
gds = "build/indri_bank/final.gds"
lib = { slow = "build/indri_bank/views/indri_bank_slow.lib", typical = "build/indri_bank/views/indri_bank_typical.lib", fast = "build/indri_bank/views/indri_bank_fast.lib" }

[[macro]]
name = "indri_engine"
lef = "build/indri_engine/views/indri_engine.lef"
gds = "build/indri_engine/final.gds"
lib = { slow = "build/indri_engine/views/indri_engine_slow.lib", typical = "build/indri_engine/views/indri_engine_typical.lib", fast = "build/indri_engine/views/indri_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Arms that no input reaches
[[coverage.exclude]]
module = "indri_bank_output_queue"
text = ["if (rec_send) begin"]
reason = "rec_send holds only when out_free does, so the branch taken while out_free is low never sees rec_send high"

[[coverage.exclude]]
module = "indri_ahb_slave"
text = ["default:"]
reason = "state_q is reset to IDLE and loaded only from state_next, which always names one of the five encoded states"
