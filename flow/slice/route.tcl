# Slice routing: global route, repair on its parasitics, detailed route up to M5, fill

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/reports.tcl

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage global_route_repaired
check_antennas -report_file $reports/route_antennas_global.txt

# Detailed route
detailed_route -top_routing_layer $top_routing_layer -output_drc $reports/route_drc.rpt

# Markers the router leaves: {x1 y1 x2 y2 nets} in microns
proc drc_markers {report} {
    set markers {}
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            set nets [regexp -all -inline {net:\S+} $line]
            set nets [lmap net $nets { string range $net 4 end }]
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $x1 $y1 $x2 $y2 $nets]
        }
    }
    close $file
    return $markers
}

# Signal nets named at the markers, and those with a pin within reach of them
proc nets_near {markers reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach marker $markers {
        lassign [lmap value [lrange $marker 0 3] { expr {round($value * $dbu)} }] x1 y1 x2 y2
        set margin [expr {round($reach * $dbu)}]
        foreach name [lindex $marker 4] {
            foreach candidate [list $name [string map {\\ {}} $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set found [$net getName] $net }
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                lassign [$iterm getAvgXY] located x y
                if {$located && ($x < $x1 - $margin || $x > $x2 + $margin || $y < $y1 - $margin || $y > $y2 + $margin)} continue
                dict set found [$net getName] $net
            }
        }
    }
    dict values $found
}

# Knots at macro pins
# Where markers are left, the wires of the nets around them are taken out and routed again; that
# usually opens the knot.
for {set round 0} {$round < $reroute_rounds} {incr round} {
    set markers [drc_markers $reports/route_drc.rpt]
    if {![llength $markers]} break
    set nets [nets_near $markers $reroute_reach]
    puts "Reroute round [expr {$round + 1}]: [llength $markers] markers, [llength $nets] nets"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -top_routing_layer $top_routing_layer -output_drc $reports/route_drc.rpt
}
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
write_db $build/route.odb
write_def $build/route.def

extract_parasitics -for_timing
report_clock_tree route
report_stage route
