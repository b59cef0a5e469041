# Top clock tree: trunk along the spine to the slices and the top's flops, balanced against each slice's own
# insertion, the slice pins evened out, then port budgets from the built tree, delay cells ahead of the
# merge FIFO rows and repair at both corners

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

# Estimates from the extraction rules
# With the kit's wire values alone, the estimates put the gated rows' clock up to 16 ps later
# than extraction at the fast corner, and the slice pins 11 to 16 ps later, so the repair below
# gave rows hold cells that the extracted layout does not need. The rules make every estimate
# after the tree foretell extraction.
set_extraction_rules_file $rc_rules
estimate_parasitics -placement
report_clock_tree cts_tree

# Latest clk arrival over pins at one corner
proc latest_arrival {pins corner} {
    set latest -Inf
    foreach pin $pins { set latest [expr {max($latest, [lindex [clock_arrival $pin $corner] 1])}] }
    return $latest
}

# Master of an instance, from candidates, whose pins come nearest a target at the slow corner
proc size_to_target {inst masters pins target} {
    set best [[$inst getMaster] getName]
    set best_gap Inf
    foreach name $masters {
        $inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set arrival [latest_arrival $pins slow]
        if {abs($arrival - $target) < $best_gap} {
            set best $name
            set best_gap [expr {abs($arrival - $target)}]
        }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    return $best
}

set block [ord::get_db_block]

# Slice clock pins
# The tree builder left the slice clock pins 8 ps apart at the slow corner, which adds to each
# slice's own spread in the flat skew. Each buffer that drives slice pins is sized so that its pins
# come nearest the latest of them.
set slice_drivers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    dict lappend slice_drivers [$driver getName] [get_pins [$inst getName]/clk]
}
set pins [concat {*}[dict values $slice_drivers]]
set target [latest_arrival $pins slow]
dict for {driver pins} $slice_drivers {
    set master [size_to_target [$block findInst $driver] $cts_buffers $pins $target]
    puts [format "%s: %s, slice pins at %.1f ps against %.1f at the slow corner" $driver $master \
        [latest_arrival $pins slow] $target]
}

estimate_parasitics -placement

# Port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# Lane delay cells
# A slice's result bit is launched through the slice's own tree and captured in four merge FIFO
# rows behind a top gate. The tree aims the rows at the slice's largest insertion, some 20 ps
# after the flops that launch the bits at the slow corner, and the derates take about 13 ps more
# at the fast corner on the branches that the two clocks do not share. Without hold cells 723 of
# the 1,040 bits missed the ECO's margin in release 1.2, and the hold repair gave each row cells of
# its own. One delay cell ahead of the four rows serves them all, and the fall-through multiplexer
# stays on the slice pin, where its setup path starts.
proc worst_hold {pins} {
    set worst Inf
    foreach pin $pins {
        foreach property {slack_min_rise slack_min_fall} {
            set slack [get_property $pin $property]
            if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
        }
    }
    return $worst
}

set lane_delays {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || ![regexp {^(dec|rtx)_result} [[$iterm getMTerm] getName]]} continue
        set rows {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [string match *u_fifo.g_row* [[$load getInst] getName]]} {
                lappend rows [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {![llength $rows] || [worst_hold $rows] >= $hold_margin} continue
        set cell [insert_buffer -buffer_cell [lindex $lane_delay_cells 0] -load_pins $rows \
            -buffer_name lane_delay -net_name lane_delay_net]
        lappend lane_delays [get_full_name $cell] $rows
    }
}

# A bit that still misses gets the next larger delay cell.
estimate_parasitics -placement
foreach larger [lrange $lane_delay_cells 1 end] {
    set short 0
    foreach {cell rows} $lane_delays {
        if {[worst_hold $rows] >= $hold_margin} continue
        [$block findInst $cell] swapMaster [[ord::get_db] findMaster $larger]
        incr short
    }
    estimate_parasitics -placement
    puts "Lane delay cells enlarged to $larger: $short"
}
puts "Lane delay cells: [expr {[llength $lane_delays] / 2}]"
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_tree cts
report_stage cts

spares_check cts
write_db $build/cts.odb
write_def $build/cts.def
