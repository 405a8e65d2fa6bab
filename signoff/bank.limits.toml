# Gyrfalcon-CHP bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline at RTL freeze, a ceiling: the partition's rectangle, aspect at most 2:1, 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 17460
