kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# 1 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "die_area_um2"
max = 17700

# Workload power within the budget of the 850 MHz grade
[[goal]]
figure = "power_mw"
max = 59.0
