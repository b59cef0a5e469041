# Top routing: global route without overflow, repair on its estimate, detailed route up to M7, fill

source flow/top/settings.tcl
source flow/top/load.tcl
source flow/top/reports.tcl
source flow/routing.tcl
source flow/spares.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

# Global route
# The estimates foretell extraction, as after the tree (see cts.tcl).
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
set_extraction_rules_file $rc_rules
estimate_parasitics -global_routing

# Repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_stage global_route

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -top_routing_layer $top_routing_layer -verbose 1
require_clean $reports/route_drc.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build/route.spef
read_spef $build/route.spef
report_clock_tree route
report_stage route

spares_check route
write_db $build/route.odb
write_def $build/route.def
