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

# The slice, with the report of its own grade's run, since both grades judge the same GDS
[[macro]]
name = "spray_slice"
lef = "build/spray_slice/views/spray_slice.lef"
gds = "build/spray_slice/final.gds"
lib = { slow = "build/spray_slice/views/spray_slice_slow.lib", typical = "build/spray_slice/views/spray_slice_typical.lib", fast = "build/spray_slice/views/spray_slice_fast.lib" }
report = "build/signoff/spray_slice/report.json"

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside resets, rst_n taken through a two-stage synchroniser of clk, and reg_rst_n through one of reg_clk for the register port and one of clk for the core side of its handshake"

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

# scan_en is held by case analysis in mode func only
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["txreq0_data[40]", "txreq0_data[41]", "txreq0_data[42]", "txreq0_data[43]", "txreq0_data[44]", "txreq0_data[45]", "txreq0_data[46]", "txreq0_data[47]", "txreq0_data[48]", "txreq0_data[49]", "txreq0_data[50]", "txreq0_data[51]", "txreq0_data[52]", "txreq0_data[53]", "txreq0_data[54]", "txreq0_data[55]", "txreq0_data[56]", "txreq0_data[57]", "txreq0_data[58]", "txreq0_data[59]", "txreq0_data[60]", "txreq0_data[61]", "txreq0_data[62]", "txreq0_data[63]", "txreq1_data[40]", "txreq1_data[41]", "txreq1_data[42]", "txreq1_data[43]", "txreq1_data[44]", "txreq1_data[45]", "txreq1_data[46]", "txreq1_data[47]", "txreq1_data[48]", "txreq1_data[49]", "txreq1_data[50]", "txreq1_data[51]", "txreq1_data[52]", "txreq1_data[53]", "txreq1_data[54]", "txreq1_data[55]", "txreq1_data[56]", "txreq1_data[57]", "txreq1_data[58]", "txreq1_data[59]", "txreq1_data[60]", "txreq1_data[61]", "txreq1_data[62]", "txreq1_data[63]"]
reason = "reserved bits of the transmit-request word, ignored on input"

[[allow]]
what = "unread_input"
names = ["ack0_data[46]", "ack0_data[47]", "ack0_data[48]", "ack0_data[49]", "ack0_data[50]", "ack0_data[51]", "ack0_data[52]", "ack0_data[53]", "ack0_data[54]", "ack0_data[55]", "ack0_data[56]", "ack0_data[57]", "ack1_data[46]", "ack1_data[47]", "ack1_data[48]", "ack1_data[49]", "ack1_data[50]", "ack1_data[51]", "ack1_data[52]", "ack1_data[53]", "ack1_data[54]", "ack1_data[55]", "ack1_data[56]", "ack1_data[57]"]
reason = "upper 12 bits of cum_psn: the controller keeps PSN positions modulo 4096, and the usage rules keep every PSN within 2,048 of the flow's floor"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_register_access.ack", "u_register_port.request"]
reason = "four-phase request and acknowledge, each taken through a two-stage synchroniser of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_data", "u_register_port.request_write", "u_register_port.request_address"]
reason = "the access fields stand in reg_clk registers while the request is up, and the core takes them only once it sees the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_access.ack_data"]
reason = "the read data stands in a core register that only an access loads and no reset clears, and the reg_clk side takes it only once it sees the synchronised acknowledge. The core starts no other access until the request falls or reg_rst_n resets its side, so only a reg_rst_n pulse over fewer than two rising edges of reg_clk can reload it under the reg_clk side"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan flops' SI pins, which functional mode does not select"

# Workload power of the block, eight slices and the top's own, about 20% below release 1.1's 613 mW
[[goal]]
figure = "power_mw"
max = 490.0
