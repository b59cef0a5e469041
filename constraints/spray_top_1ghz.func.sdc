# spray_top in mode func at the 1 GHz grade (ps, fF); constraints/spray_top.func.sdc is the 850 MHz
# grade's, with the same lines but for the period and the request and result port budgets, which
# keep their share of the period, rounded up to the picosecond

set period 1000
set reg_period 10000

# Clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held at 0 in functional operation; the scan paths are timed in mode shift.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so it gets 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Acknowledgment ports
set inputs [get_ports {ack0_valid ack0_data* ack1_valid ack1_data*}]
set outputs [get_ports {ack0_ready ack1_ready}]
set_input_delay {*}$core -max 400 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 400 $outputs
set_output_delay {*}$core -min 0 $outputs

# Transmit request ports
set inputs [get_ports {txreq0_valid txreq0_data* txreq1_valid txreq1_data*}]
set outputs [get_ports {txreq0_ready txreq1_ready}]
set_input_delay {*}$core -max 451 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 451 $outputs
set_output_delay {*}$core -min 0 $outputs

# Decision and retransmit ports
set inputs [get_ports {dec0_ready dec1_ready rtx0_ready rtx1_ready}]
set outputs [get_ports {dec0_valid dec0_data* dec1_valid dec1_data* rtx0_valid rtx0_data* rtx1_valid rtx1_data*}]
set_input_delay {*}$core -max 502 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 502 $outputs
set_output_delay {*}$core -min 0 $outputs

# Register port
set inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 4000 $inputs
set_input_delay {*}$register -min 0 $inputs
set_output_delay {*}$register -max 4000 $outputs
set_output_delay {*}$register -min 0 $outputs

# Scan ports
# Chains 0 to 15 run on clk, chain 16 on reg_clk. The ports keep their shift budgets, but with
# scan_en at 0 no scan flop takes what scan_in carries and scan_out carries no functional data,
# so their paths are not timed in this mode.
set inputs [get_ports {scan_in[*]}]
set outputs [get_ports {scan_out[*]}]
set register_inputs [get_ports {scan_in[16]}]
set register_outputs [get_ports {scan_out[16]}]
set inputs [delete_from_list $inputs $register_inputs]
set outputs [delete_from_list $outputs $register_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# rst_n and reg_rst_n are asynchronous and enter two-stage synchronisers only, reg_rst_n on both
# clocks. Each is bounded to one clk period, so that a release reaches every first stage within a
# cycle of the faster clock, and has no hold check, since a synchroniser takes any arrival.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock crossings
# clk and reg_clk are asynchronous. Every crossing is a synchronised request or acknowledge, or a
# word that stays still while its request is synchronised. One clk period bounds each path, so
# all bits of a word settle within a cycle of the faster clock; hold does not apply.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
