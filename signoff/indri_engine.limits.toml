# Indri-DIR engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "dir_clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "dir_clk"
modes = ["shift"]
period_ns = 10.0

# Frozen outline at RTL freeze: the spine between the bank columns
[[goal]]
figure = "die_area_um2"
max = 9063
