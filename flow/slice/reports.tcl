# Stage reports: timing in mode func, limits, cell counts

proc report_stage {stage} {
    set reports $::reports
    set_case_analysis 0 [get_ports $::scan_enable]

    set file [open $reports/${stage}_timing.txt w]
    puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
    puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
    close $file
    report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $reports/${stage}_timing.txt
    report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $reports/${stage}_timing.txt
    report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/${stage}_timing.txt
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set count {cells 0 L 0 R 0 SL 0 taps 0 fill 0}
    set area 0.0
    set macro_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
            continue
        }
        if {[string match FILLER* [$master getName]]} {
            incr count(fill)
            set fill_area [expr {$fill_area + $size}]
            continue
        }
        if {[string match TAPCELL* [$master getName]]} { incr count(taps) } else { incr count(cells) }
        set area [expr {$area + $size}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr count($flavour) }
    }
    set core [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
    set file [open $reports/${stage}_count.txt w]
    puts $file [format "cells           %d, taps %d, fill %d" $count(cells) $count(taps) $count(fill)]
    puts $file [format "flavours        LVT %d, RVT %d, SLVT %d (%.1f%%)" $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cells)}]]
    puts $file [format "cell_area_um2   %.1f" $area]
    puts $file [format "utilisation     %.1f%%" [expr {100 * ($area + $macro_area) / $core}]]
    close $file

    unset_case_analysis [get_ports $::scan_enable]
}

# Earliest early, latest late and mean arrival of clk's rising edge at these pins
proc clock_arrival {pins corner} {
    set early Inf
    set late -Inf
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> pin_early pin_late]} continue
        set early [expr {min($early, $pin_early)}]
        set late [expr {max($late, $pin_late)}]
        set sum [expr {$sum + ($pin_early + $pin_late) / 2}]
        incr count
    }
    list $early $late [expr {$count ? $sum / $count : "NaN"}] $count
}

proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    return $pins
}

proc macro_clock_pins {} {
    set pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name == $::macro_master"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[string match *clk [get_property $pin lib_pin_name]]} { lappend pins $pin }
        }
    }
    return $pins
}

# Clock insertion and skew per corner: early and late arrival at flop and macro clock pins, derates
# and the driving cell on clk included
proc report_clock_tree {stage} {
    set flops [flop_clock_pins]
    set macros [macro_clock_pins]
    set file [open $::reports/${stage}_clock.txt w]
    foreach corner {slow fast} {
        foreach kind {flops macros} {
            lassign [clock_arrival [set $kind] $corner] early late mean count
            puts $file [format "%-4s %-6s %5d pins  early %5.1f  late %5.1f  mean %5.1f  spread %4.1f ps" \
                $corner $kind $count $early $late $mean [expr {$late - $early}]]
        }
    }
    close $file
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1 >> $::reports/${stage}_clock.txt
        report_clock_skew -hold -corner $corner -digits 1 >> $::reports/${stage}_clock.txt
    }
}
