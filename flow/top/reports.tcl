# Top stage reports: timing in mode func, limits, clock arrivals at the slices, cell counts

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
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $reports/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.txt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set count {cells 0 L 0 R 0 SL 0 taps 0 fill 0}
    set area 0.0
    set slice_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set slice_area [expr {$slice_area + $size}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            incr count(fill)
            continue
        }
        if {[string match TAPCELL* [$master getName]]} { incr count(taps) } else { incr count(cells) }
        set area [expr {$area + $size}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr count($flavour) }
    }
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set file [open $reports/${stage}_count.txt w]
    puts $file [format "cells           %d, taps %d, fill %d" $count(cells) $count(taps) $count(fill)]
    puts $file [format "flavours        LVT %d, RVT %d, SLVT %d (%.1f%%)" $count(L) $count(R) $count(SL) [expr {100.0 * $count(SL) / $count(cells)}]]
    puts $file [format "cell_area_um2   %.1f" $area]
    puts $file [format "spine_use       %.1f%%" [expr {100 * $area / $row_area}]]
    close $file
    report_hold_cells $stage

    unset_case_analysis [get_ports $::scan_enable]
}

# Early and late arrival of a rising clk edge at a pin, from report_arrival
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no clk arrival at [get_full_name $pin] in the $corner corner"
    }
    list $early $late
}

# Slice insertion from the max_clock_tree_path of a view's clk pin, at its smallest input slew
proc view_insertion {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text found]} { error "$path has no pin clk" }
    set start [lindex $found 1]
    set end end
    if {[regexp -indices -start $start {\n\s*pin\s*\(} $text next]} { set end [lindex $next 0] }
    set pin [string range $text $start $end]
    if {![regexp {max_clock_tree_path;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*"([0-9.eE+-]+)} $pin -> value]} {
        error "$path gives no max_clock_tree_path on clk"
    }
    return $value
}

# Insertion and skew of both clocks, and the trunk's arrival at each slice clock pin with the
# slice's own insertion from its views on top
proc report_clock_tree {stage} {
    set path $::reports/${stage}_clock.txt
    close [open $path w]
    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 >> $path
        report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $path
        report_clock_skew -corner $corner -include_internal_latency -digits 1 >> $path
        report_clock_skew -hold -corner $corner -include_internal_latency -digits 1 >> $path
    }

    set file [open $path a]
    puts $file "\nclk at the slice pins (ps): early and late arrival, with the slice's own insertion"
    puts $file [format "%-10s %-6s %8s %8s %8s %8s" slice corner early late inside total]
    foreach corner {slow fast} {
        set inside [view_insertion [dict get $::slice_libs $corner]]
        foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] isBlock]} { $inst getName } else continue }]] {
            lassign [clock_arrival [get_pins $inst/clk] $corner] early late
            puts $file [format "%-10s %-6s %8.1f %8.1f %8.1f %8.1f" $inst $corner $early $late $inside [expr {$late + $inside}]]
        }
    }
    close $file
}

# Hold cells
# The hold repair names its cells hold<n>. A cell is counted on a lane path when it is driven,
# through buffers and delay cells, by a slice's result pin and reaches merge FIFO rows alone.
proc hold_cell_reach {net} {
    set reached {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend reached {*}[hold_cell_reach [$output getNet]] }
            }
        } elseif {[string match *u_fifo.g_row* [$inst getName]]} {
            lappend reached row
        } else {
            lappend reached other
        }
    }
    if {[llength [$net getBTerms]]} { lappend reached other }
    lsort -unique $reached
}

proc hold_cell_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return slice }
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return other }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { return [hold_cell_source [$input getNet]] }
        }
    }
    return other
}

proc report_hold_cells {stage} {
    set added 0
    set lanes 0
    set delay_cells 0
    set lane_delays 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB* [[$inst getMaster] getName]]} { incr delay_cells }
        if {[string match lane_delay* [$inst getName]]} { incr lane_delays }
        if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
        incr added
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {[hold_cell_reach $output] eq "row" && [hold_cell_source $input] eq "slice"} { incr lanes }
    }
    set file [open $::reports/${stage}_hold.txt w]
    puts $file [format "hold cells %d: %d from the slices' results to the rows, %d elsewhere; lane delay cells %d; delay cells %d" \
        $added $lanes [expr {$added - $lanes}] $lane_delays $delay_cells]
    close $file
}
