# The 1 GHz grade of the slice, on the same netlist and layout as signoff/spray_slice.toml
include = "signoff/spray_slice_1ghz.limits.toml"
design = "designs/spray_slice_1ghz.json"

[files]
synth = "build/spray_slice/synth.v"
def = "build/spray_slice/final.def"
gds = "build/spray_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spray_slice_1ghz.func.sdc"]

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

# The locked bench's runs beyond the twelve that the design's bench may hold: a second random
# seed, a stale acknowledgment far below the floor, a core reset on a flow used without an open,
# and register reads around a core reset. They count for coverage and mutants, but not at a release.
[[extra_bench]]
top = "spray_tb"
timescale = "1ns/1ps"
files = [
    "rtl/spray_top.sv",
    "rtl/spray_reset_sync.sv",
    "rtl/spray_sync.sv",
    "rtl/spray_ingress.sv",
    "rtl/spray_dispatch.sv",
    "rtl/spray_column_merge.sv",
    "rtl/spray_merge_fifo.sv",
    "rtl/spray_east_merge.sv",
    "rtl/spray_result_port.sv",
    "rtl/spray_registers.sv",
    "rtl/spray_register_access.sv",
    "rtl/spray_register_port.sv",
    "tb/spray_model.sv",
    "tb/spray_traffic.sv",
    "tb/spray_tb.sv",
]
plusargs = ["+test=random +seed=2", "+test=stale_far", "+test=reset_unopened", "+test=reset_reads"]

# Port budgets at 1 GHz: the top's 70% before an input and 76.5% after an output, as in the constraints
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
