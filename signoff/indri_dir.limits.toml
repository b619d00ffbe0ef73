# Indri-DIR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "dir_clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "dir_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "msg_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "hdl_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_requests_per_cycle"
min = 0.99

[[goal]]
figure = "bench_grant_latency_cycles"
max = 9

# Frozen die at RTL freeze: two banks at 51% starting utilization, the engine spine and 12 um channels
[[goal]]
figure = "die_area_um2"
max = 102003
