# Slice routing: global route, repair on its parasitics, detailed route up to M5, fill

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/reports.tcl
source flow/routing.tcl
source flow/spares.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]
set_input_delay -max $scan_enable_delay -clock clk [get_ports $scan_enable]

# No vias onto the register files' pins. Their M4 pins sit 24 nm from the supply rails inside the
# outline, and a via at a pin's inner end shorts to the rail. The obstruction stands half a cut
# and the cut spacing inside the outline, so vias centred on the pin edge or outside it still fit.
set block [ord::get_db_block]
set pin_cut [[[ord::get_db] getTech] findLayer $macro_pin_cut]
set inset [expr {round($macro_pin_cut_inset * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $pin_cut [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
}

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin -skip_pin_swap -skip_remap -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
check_antennas -report_file $reports/route_antennas_global.txt

# Detailed route
detailed_route -top_routing_layer $top_routing_layer -output_drc $reports/route_drc.rpt

reroute_markers $reports/route_drc.rpt $reroute_rounds $reroute_reach
require_clean $reports/route_drc.rpt
check_antennas -report_file $reports/route_antennas.txt

# Fill, then the checks again
filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_route -check_only -output_drc $reports/route_drc_filled.rpt
check_wiring

# The database goes out before extraction, which drops the router's patches.
spares_check route
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
report_clock_tree route
report_stage route
