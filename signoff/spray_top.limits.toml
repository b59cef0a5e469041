kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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

[[timing.port]]
name = "ack*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "txreq*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "dec*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rtx*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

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
