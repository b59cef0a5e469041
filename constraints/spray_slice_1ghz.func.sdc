# spray_slice in mode func at the 1 GHz grade (ps, fF); constraints/spray_slice.func.sdc is the
# 850 MHz grade's, with the same lines but for the period and the budgets that follow from it

set period 1000

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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

# Boundary budgets
# The top takes 70% of the period before a slice input and 76.5% after a slice output, as the
# flat timing of the assembled die needs at this grade, so inputs see 700 ps and outputs 765 ps
# outside, counted from the mean clock arrival. The slice keeps the 235 ps after its outputs that
# the 850 MHz grade gives it, so that the grades cannot part on an output path.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget [expr {0.7 * $period}]
set output_budget [expr {0.765 * $period}]
set inputs [delete_from_list [all_inputs] [get_ports clk]]

set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $output_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
