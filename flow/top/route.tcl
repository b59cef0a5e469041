# Top routing: global route with no edge beyond its tracks, repair on its estimate, detailed route up to M7, fill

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

# Spine tracks
# The plan keeps every signal wire at the spine's busiest cross-section on half of its M4 and M6
# tracks (floorplan.tcl), and the global router gets only that half there. It still goes beyond
# it on some edges where tracks are free, so make spine-tracks judges the detailed routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_low {}
set spine_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        lappend spine_low [$box yMax]
    } else {
        lappend spine_high [$box yMin]
    }
}
set die [$block getDieArea]
set spine_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$spine_low]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$spine_high]) / $dbu}]]
foreach layer $spine_layers {
    set_global_routing_region_adjustment $spine_box -layer $layer -adjustment [expr {1.0 - $spine_track_limit}]
}
puts "Spine $spine_box: [join $spine_layers " and "] at [expr {round(100 * $spine_track_limit)}]% of their tracks"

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
