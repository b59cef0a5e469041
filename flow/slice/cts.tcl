# Slice clock tree: register tree with the macros hung on it, chains along the tree, port budgets
# from the built tree, repair

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/scan.tcl
source flow/slice/reports.tcl
source flow/spares.tcl

read_db $build/place.odb
read_sdc $func_sdc
set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
unset_dont_use [get_lib_cells $clock_gates]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Macro gates off the clock
# Each register-file port has a clock gate of its own. The tree builder would give the gates a
# tree of their own, clocked well apart from the flops, so they come off here and go on the
# register tree below.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set gate [[[$iterm getNet] getFirstOutput] getInst]
        [$gate findITerm CLK] disconnect
        lappend macro_gates $gate $iterm
    }
}

# Tree
clock_tree_synthesis -max_skew $cts_max_skew -max_slew $cts_max_slew -buf_list $cts_buffers -root_buf $cts_root_buffer

# Clock buffer at the pin
# The slice's Liberty gives clk as a lumped capacitance, while flat timing sees the top's driver
# shielded by the resistance of the wire from the pin to the root, some 70 um, so the views put the
# top's clock into the slice 1.3 to 1.6 ps late at the slow corner. A buffer at the pin takes that
# wire inside the slice. The root stays where the tree put it, since at the pin it skews the
# tree's first branches.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set pin_buffer [insert_buffer -buffer_cell $cts_root_buffer -net [$clock_net getName] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] -buffer_name clkbuf_pin -net_name clknet_pin]
set_dont_touch $pin_buffer
set trunk [[[$block findInst [get_full_name $pin_buffer]] findITerm Y] getNet]
$trunk setSigType CLOCK
$trunk setNonDefaultRule [$clock_net getNonDefaultRule]

# Leaf buffers of the ungated tree: those below clk through buffers alone that drive flops
set leaf_buffers {}
set nets [list $clock_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set flops 0
        set driver ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                incr flops
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        if {$flops && $driver ne ""} { lappend leaf_buffers $driver }
    }
    set nets $next
}

# Macro gates onto the register tree
# Each gate is fed from the same net as the leaf buffer nearest its macro pin, so that the pin is
# clocked about with the flops around it, and stands halfway between that leaf and the pin. The
# gate's own drive would give the pin's 25 fF a slow edge, so a buffer follows it.
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set gate_pins {}
set index 0
foreach {gate pin} $macro_gates {
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set nearest_distance Inf
    foreach leaf $leaf_buffers {
        set box [$leaf getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    lassign [$nearest getLocation] leaf_x leaf_y
    $gate setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $gate setPlacementStatus PLACED

    set gated_net [$pin getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $gated_net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
    $buffer setPlacementStatus PLACED
    lappend gate_pins $gate [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    incr index
}

# A pin far from its leaf comes late by its wire. Such a gate is fed a level higher where that
# brings the pin nearer the flops' mean arrival at the slow corner.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [lindex [clock_arrival [flop_clock_pins] slow] 2]
foreach {gate pin} $gate_pins {
    set arrival [lindex [clock_arrival $pin slow] 2]
    set input [$gate findITerm CLK]
    set feed [$input getNet]
    set upper ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
        }
    }
    if {$arrival > $target && $upper ne ""} {
        $input disconnect
        $input connect $upper
        estimate_parasitics -placement
        set higher [lindex [clock_arrival $pin slow] 2]
        if {abs($higher - $target) < abs($arrival - $target)} {
            set feed $upper
            set arrival $higher
        } else {
            $input disconnect
            $input connect $feed
        }
    }
    puts [format "%s: fed from %s, arrival %.1f ps at the slow corner against the flops' mean %.1f" \
        [get_full_name $pin] [$feed getName] $arrival $target]
}

# Chains along the tree
lassign [scan_follow_tree clk] lengths removed
puts "Scan chains along the clock tree: $lengths flops, $removed repeaters left without loads removed"

detailed_placement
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
