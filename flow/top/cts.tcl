# Top clock tree: trunk along the spine to the slices and the top's flops, balanced against each slice's own
# insertion, then port budgets from the built tree and repair at both corners

source flow/top/settings.tcl
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/spares.tcl

read_db $build/place.odb
read_sdc $func_sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

# Slice insertion
# The tree builder takes each slice clock pin as a sink that is reached this much later inside,
# from the max_clock_tree_path of the slice's views. Views written without the slice's tree give 0
# and would leave every slice flop late by its whole insertion, so we stop there.
foreach corner {slow fast} {
    set insertion [view_insertion [dict get $slice_libs $corner]]
    puts [format "Slice insertion at the %s corner: %.1f ps" $corner $insertion]
    if {$insertion <= 0} { error "the slice's $corner view has no clock tree inside" }
}

# Tree
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers -root_buf $cts_root_buffer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]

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
