# Top placement: first placement, scan chains, timing-driven placement, repair at both corners

source flow/top/settings.tcl
source flow/top/load.tcl
source flow/top/scan.tcl
source flow/top/bumps.tcl
source flow/top/reports.tcl
source flow/spares.tcl
source flow/path_classes.tcl

read_db $build/floorplan.odb
read_sdc $func_sdc
set_dont_use $dont_use
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow times scan_en as a signal, so that repair also sees the shift paths through the scan flops.
unset_case_analysis [get_ports $scan_enable]

# First placement, then the chains by location
# No regions: the ports and the slice pins pull the ingress west and each column merge to its
# column, and the east merge settles between the columns and the result ports. The unit report
# below shows where each went.
global_placement -density $place_density
puts "Scan chains: [scan_stitch]"

# Port buffers
# Every port gets its own buffer, so that a port's load and slew are the buffer's and not those
# of the flops and gates behind it. They come after the chains, which move the scan outputs and
# give scan_in[16] and scan_out[16] their first cells, since a second call would buffer every
# output again.
buffer_ports -inputs -outputs

# Timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement

# Spare cells
# Placed once here, on the repaired and legal placement, since the timing-driven placement and the
# repair move focus cells far from where they stood before; LOCKED from now on. The legalizer then
# moves the cells that the groups cover.
puts "Spare cells: [spares_insert]"
detailed_placement
global_connect
check_placement
estimate_parasitics -placement

# Timing
set file [open $reports/place_timing.txt w]
puts $file "placement estimate"
puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $reports/place_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $reports/place_paths.txt
report_path_classes $reports/place_classes.txt $path_classes slow
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt

# Congestion and timing on global routes
global_route -verbose -congestion_report_file $reports/place_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set file [open $reports/place_timing.txt a]
puts $file "\nglobal route estimate"
puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $reports/place_timing.txt

# Static drop
# Sources are the bumps as 16 um squares on M9; every slice draws the same assumed power.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} { set_pdnsim_inst_power -inst [$inst getName] -power $slice_power }
}
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $slow_supply : 0.0}]
    set file [open $build/bumps_$net.vsrc w]
    foreach site [bump_sites $net] { puts $file [format "%.3f, %.3f, %.1f, %.2f" {*}$site $bump_pad $volts] }
    close $file
    analyze_power_grid -net $net -corner slow -vsrc $build/bumps_$net.vsrc
}

# Where the top's units went
set dbu [$block getDbUnitsPerMicron]
set units {
    ingress u_ingress_*
    dispatch u_dispatch.*
    column0 g_column?0?.u_column_merge.*
    column1 g_column?1?.u_column_merge.*
    column2 g_column?2?.u_column_merge.*
    column3 g_column?3?.u_column_merge.*
    east_merge u_east_merge.*
    result_ports u_port_*
    registers u_register*
}
foreach {unit pattern} $units {
    set count($unit) 0
    set sum_x($unit) 0.0
    set sum_y($unit) 0.0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {unit pattern} $units {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            incr count($unit)
            set sum_x($unit) [expr {$sum_x($unit) + $x}]
            set sum_y($unit) [expr {$sum_y($unit) + $y}]
            break
        }
    }
}
set file [open $reports/place_units.txt w]
puts $file [format "%-14s %7s %9s %9s" unit cells x_um y_um]
foreach {unit pattern} $units {
    if {$count($unit) == 0} {
        puts $file [format "%-14s %7d" $unit 0]
        continue
    }
    puts $file [format "%-14s %7d %9.1f %9.1f" $unit $count($unit) \
        [expr {$sum_x($unit) / $count($unit) / $dbu}] [expr {$sum_y($unit) / $count($unit) / $dbu}]]
}
close $file

# Cell count
array set count {cells 0 L 0 R 0 SL 0 taps 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match TAPCELL* [$master getName]]} { incr count(taps) } else { incr count(cells) }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr count($flavour) }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set file [open $reports/place_count.txt w]
puts $file [format "cells           %d, taps %d" $count(cells) $count(taps)]
puts $file [format "flavours        LVT %d, RVT %d, SLVT %d (%.1f%%)" $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cells)}]]
puts $file [format "cell_area_um2   %.1f" $area]
puts $file [format "spine_use       %.1f%%" [expr {100 * $area / $row_area}]]
close $file
report_hold_cells place

spares_check place
write_db $build/place.odb
write_def $build/place.def
