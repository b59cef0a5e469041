include = ["signoff/spray_top.limits.toml", "signoff/spray_top.sources.toml"]
design = "designs/spray_top.json"
patience = 4

[files]
synth = "build/spray_top/synth.v"
def = "build/spray_top/final.def"
gds = "build/spray_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spray_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spray_top.shift.sdc"]

# The kit's register-file model has other ports than its LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "spray_slice"
lef = "build/spray_slice/views/spray_slice.lef"
gds = "build/spray_slice/final.gds"
lib = { slow = "build/spray_slice/views/spray_slice_slow.lib", typical = "build/spray_slice/views/spray_slice_typical.lib", fast = "build/spray_slice/views/spray_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, each taken through a two-stage synchroniser of its own clock"

# Budgets that the constraints also set in the other mode, at the same values
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ack*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "txreq*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "dec*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "rtx*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
