kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 1 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Each request and result port keeps its share of the period of the 850 MHz grade, rounded up to the picosecond
[[timing.port]]
name = "ack*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "txreq*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "rtx*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_events_per_cycle"
min = 3.6

[[goal]]
figure = "bench_tx_latency_max_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 184100

# Workload power of the block within the budget of the 850 MHz grade
[[goal]]
figure = "power_mw"
max = 490.0
