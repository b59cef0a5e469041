# Slice placement: first placement, scan chains, timing-driven placement, repair and legalisation

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/scan.tcl
source flow/spares.tcl
source flow/path_classes.tcl

read_db $build/floorplan.odb
read_sdc $func_sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow times scan_en as a signal from the clock edge, so that repair also sees the shift paths
# through the scan flops.
unset_case_analysis [get_ports $scan_enable]
set_input_delay -max $scan_enable_delay -clock clk [get_ports $scan_enable]

# The tree clocks the register-file gates ahead of the flops, so with ideal clocks their enables
# get that much less time here.
set_clock_latency -$macro_gate_earliness [get_pins -of_objects [get_cells $macro_gates] -filter "lib_pin_name == CLK"]

# First placement, then the chains by location
global_placement -density $place_density
puts "Scan chains: [scan_stitch]"

# Spare cells
# Placed once here, on the first placement, and LOCKED from now on
puts "Spare cells: [spares_insert]"

# Timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# Reports, in mode func as the constraints give it
set_case_analysis 0 [get_ports $scan_enable]
set file [open $reports/place_timing.txt w]
puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $reports/place_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/place_timing.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_path_classes $reports/place_classes.txt $path_classes slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set count {cells 0 L 0 R 0 SL 0 taps 0}
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} { incr count(taps) } else { incr count(cells) }
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr count($flavour) }
}
set core [[$block getCoreArea] area]
set file [open $reports/place_count.txt w]
puts $file [format "cells           %d, taps %d" $count(cells) $count(taps)]
puts $file [format "flavours        LVT %d, RVT %d, SLVT %d (%.1f%%)" $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cells)}]]
puts $file [format "cell_area_um2   %.1f" $area]
puts $file [format "utilisation     %.1f%%" [expr {100 * ($area + $macro_area) / ($core / $dbu / $dbu)}]]
close $file

spares_check place
write_db $build/place.odb
write_def $build/place.def
