include = "signoff/spray_slice.limits.toml"
design = "eco/trimmed_cut/spray_slice.json"

[files]
synth = "build/eco/trimmed_cut/synth/spray_slice/synth.v"
def = "build/eco/trimmed_cut/spray_slice/final.def"
gds = "build/eco/trimmed_cut/spray_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spray_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spray_slice.shift.sdc"]

# The kit's register-file model has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Port budgets: the top's 70% before an input and 80% after an output, as in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8232]
output_ns = [0.0, 0.9408]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Workload power, about 20% below release 1.1's 74.5 mW
[[goal]]
figure = "power_mw"
max = 59.0

# Metal only on release 1.3
# Every wire outside the changed nets stays as released, on every metal and cut layer. The except
# list is build/eco/trimmed_cut/spray_slice/changed_nets.txt.
[frozen]
start = "build/spray_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["_00781_", "_15236_", "_15239_", "_15240_", "_17492_", "eco_b_or_trimmed", "eco_c_or_trimmed", "eco_c_or_trimmed_n", "eco_c_or_trimmed_n2", "eco_trimmed", "eco_weight_held", "eco_weight_held_n", "eco_weight_held_n2", "net2005", "net3755", "net3764", "spare_g17_low", "spare_g22_low"]
reason = "the change list wires spare cells of groups 17 and 22 into the path update's flow-wide hold, so the nets it creates, connects to or disconnects from are routed again, the spare groups' tie nets among them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets of the except list
[[goal]]
figure = "nets_rerouted"
max = 18

# A trimmed acknowledgment under flow-wide congestion cuts its path's weight in the paths run
[[goal]]
figure = "bench_trimmed_flow_wide_cuts"
min = 1
