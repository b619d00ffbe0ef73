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

# Structure
[[allow]]
what = "constant_output"
names = ["msg_data[61]", "msg_data[62]", "msg_data[63]", "msg_data[64]", "msg_data[65]", "msg_data[66]", "msg_data[67]", "msg_data[68]", "msg_data[69]", "msg_data[70]", "msg_data[71]", "msg_data[72]", "msg_data[73]", "msg_data[74]", "msg_data[75]", "msg_data[76]", "msg_data[77]", "msg_data[78]", "msg_data[79]"]
reason = "a pending-write token is below 16, so the upper four bits of the token field are zero, and message bits 79 to 65 are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]", "req_data[64]", "req_data[65]", "req_data[66]", "req_data[67]", "req_data[68]", "req_data[69]", "req_data[70]", "req_data[71]", "req_data[72]", "req_data[73]", "req_data[74]", "req_data[75]", "req_data[76]", "req_data[77]", "req_data[78]", "req_data[79]", "ack_data[16]", "ack_data[17]", "ack_data[18]", "ack_data[19]", "ack_data[20]", "ack_data[21]", "ack_data[22]", "ack_data[23]"]
reason = "reserved and ignored fields of the request (79 to 57) and ack (23 to 16) formats"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_htrans[0]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes haddr[11:2] only, supports single 32-bit transfers (htrans[1] tells them from IDLE and BUSY), ignores hburst and hprot, and its writable registers hold at most three bits"

# Crossings between fab_clk and dir_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_toggle_q", "u_regfile.ack_toggle_q"]
reason = "the request and acknowledge toggles of the AHB-Lite handshake, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_reset_dir_sync.meta_n", "u_fab_reset_dir_sync.rst_sync_n", "u_fab_reset_sync.meta_n", "u_fab_reset_sync.rst_sync_n"]
reason = "fab_rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each clock; the synchronized copies also clear the handshake flops synchronously (u_regfile.u_request_sync.meta and .q, u_regfile.ack_toggle_q, u_ahb_slave.u_ack_sync.meta and .q, u_ahb_slave.request_toggle_q; named here, since the raw reset reaches them only through the synchronizers and the check takes only the flops it reaches), on paths bounded in func to 1.111 ns from the port into dir_clk registers and 4 ns into fab_clk registers"

[[crossing]]
scheme = "reset"
from = ["dir_rst_n"]
to = ["u_dir_reset_fab_sync.meta_n", "u_dir_reset_fab_sync.rst_sync_n", "u_dir_reset_sync.meta_n", "u_dir_reset_sync.rst_sync_n"]
reason = "dir_rst_n asserts asynchronously and is released through a two-flop reset synchronizer in each clock; the synchronized copies also clear the handshake flops synchronously (u_regfile.u_request_sync.meta and .q, u_regfile.ack_toggle_q, u_ahb_slave.u_ack_sync.meta and .q, u_ahb_slave.request_toggle_q; named here, since the raw reset reaches them only through the synchronizers and the check takes only the flops it reaches), on paths bounded in func to 1.111 ns from the port"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr_q", "u_ahb_slave.wdata_q", "u_ahb_slave.write_q"]
to = ["u_regfile.inject_bank_q", "u_regfile.inject_q", "u_regfile.rdata_q"]
reason = "the slave holds its address, data and direction from before it flips the request toggle until the acknowledge returns, and the register file samples them only on the synchronized toggle"

[[crossing]]
scheme = "static"
from = ["u_engine.msg_data[2]"]
to = ["u_msg_port.engine_buffer_q"]
reason = "the engine's msg_data[2] is a constant 0 (bit 2 of the message type is set only for PutAck, which the engine never sends), so its timing view gives the pin no clock arc; the message buffer only stores the constant"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.rdata_q"]
to = ["u_ahb_slave.hrdata_q"]
reason = "the register file holds its read data from before it flips the acknowledge toggle, and the slave samples it only on the synchronized toggle"
