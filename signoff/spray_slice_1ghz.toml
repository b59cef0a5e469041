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
