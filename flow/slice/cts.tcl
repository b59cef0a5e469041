# Slice clock tree: one tree for flops and register-file gates, chains along the tree, port budgets
# from the built tree, repair

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/scan.tcl
source flow/slice/reports.tcl
source flow/spares.tcl

read_db $build/place.odb
read_sdc $func_sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_dont_use [get_lib_cells $clock_gates]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]
set_input_delay -max $scan_enable_delay -clock clk [get_ports $scan_enable]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Tree
# The register-file gates stay on clk, so the tree builder balances the branch behind each of them
# (the gate and a buffer for the pin's 25 fF) against the flops, as it does for the RTL's other gates.
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers -root_buf $cts_root_buffer

# Clock buffer at the pin
# The slice's Liberty gives clk as a lumped capacitance, while flat timing sees the top's driver
# shielded by the resistance of the wire from the pin to the root, some 70 um, so the views put the
# top's clock into the slice 1.3 to 1.6 ps late at the slow corner. A buffer at the pin takes that
# wire inside the slice. The root stays where the tree put it, since at the pin it skews the
# tree's first branches.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set pin_buffer [insert_buffer -buffer_cell $cts_root_buffer -net [$clock_net getName] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_pin -net_name clknet_pin]
set_dont_touch $pin_buffer
set trunk [[[$block findInst [get_full_name $pin_buffer]] findITerm Y] getNet]
$trunk setSigType CLOCK
$trunk setNonDefaultRule [$clock_net getNonDefaultRule]

# Chains along the tree
lassign [scan_follow_tree clk] lengths removed
puts "Scan chains along the clock tree: $lengths flops, $removed repeaters left without loads removed"

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]
set_input_delay -max $scan_enable_delay -clock clk [get_ports $scan_enable]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree cts
report_stage cts

spares_check cts
write_db $build/cts.odb
write_def $build/cts.def
