# Scan insertion by odb: flops swapped for scan flops, chains stitched by location, and reordered along the clock tree

# Each DFFHQNx<n> becomes the SDFHx<n> of its flavour under the same name, with SE on the scan enable.
proc scan_swap {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $::scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

proc scan_flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in one strip, in bands of rows that alternate in direction; up or down the strip.
proc scan_strip_order {flops band upward} {
    set keyed {}
    foreach inst $flops {
        lassign [scan_flop_centre $inst] x y
        set row [expr {$y / $band}]
        if {!$upward} { set row [expr {-$row}] }
        set across [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $across [$inst getName] $inst]
    }
    lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] { lindex $item 3 }
}

# Chains split the flops by x, one part each, from west to east. Each chain runs north in the
# outer half of its part and back south in the inner half, so that it starts and ends at the
# pins on the south edge. Spare flops stay out of every chain.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(5.0 * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list [lindex [scan_flop_centre $inst] 0] [$inst getName] $inst] }
    }
    set flops [lmap item [lsort -index 0 -integer [lsort -index 1 $flops]] { lindex $item 2 }]
    set total [llength $flops]
    set lengths {}

    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {$chain * $total / $::scan_chains}]
        set last [expr {($chain + 1) * $total / $::scan_chains - 1}]
        set part [lrange $flops $first $last]
        set half [expr {[llength $part] / 2}]
        if {$chain < $::scan_chains / 2} {
            set outer [lrange $part 0 [expr {$half - 1}]]
            set inner [lrange $part $half end]
        } else {
            set inner [lrange $part 0 [expr {$half - 1}]]
            set outer [lrange $part $half end]
        }
        set order [concat [scan_strip_order $outer $band 1] [scan_strip_order $inner $band 0]]

        # A synchronizer's first stage may start or sit inside a chain, never end it.
        set tail [lindex $order end]
        foreach pattern $::sync_first_stages {
            if {[string match $pattern [$tail getName]]} {
                set order [lreplace $order end-1 end $tail [lindex $order end-1]]
                break
            }
        }

        set source [[$block findBTerm $::scan_in\[$chain\]] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block "scan_[$inst getName]"]
                [$inst findITerm QN] connect $source
            }
        }

        # The port was tied low until now; its tie cell goes with the old net.
        set port [$block findBTerm $::scan_out\[$chain\]]
        set old [$port getNet]
        $port disconnect
        set left [$old getITerms]
        if {[llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $left 0] getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
        $port connect $source
        lappend lengths [llength $order]
    }
    return $lengths
}

# Cells with one signal input and one output, which a chain may pass: buffers, inverters, delay cells
proc scan_is_repeater {inst} {
    if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} { return 0 }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Scan flops and scan output ports that a net reaches through repeaters
proc scan_stops {net} {
    set stops {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match $::scan_out* [$bterm getName]]} { lappend stops $bterm }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend stops $inst }
                } elseif {[scan_is_repeater $inst]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $stops
}

# Flops in the order of a walk down the clock tree from its port. At each net the walk takes the
# nearest of its flops and branches next, so a branch's flops follow one another.
proc scan_tree_walk {net x y} {
    upvar #0 ::scan_walk walk ::scan_walked walked
    if {[dict exists $walked [$net getName]]} { return [list $x $y] }
    dict set walked [$net getName] 1
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend items [list flop $inst {*}$centre]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend items [list branch [$out getNet] {*}$centre] }
        }
    }
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] kind object item_x item_y
        set items [lreplace $items $best $best]
        if {$kind eq "flop"} {
            lappend walk $object
            lassign [list $item_x $item_y] x y
        } else {
            lassign [scan_tree_walk $object $x $y] x y
        }
    }
    list $x $y
}

# After the tree, each chain keeps its flops but takes them in the order of the tree walk, so that
# most hops join flops of one leaf and need no hold cells against skew. Repeaters left without
# loads go, but for the spare cells, whose outputs are open on purpose.
proc scan_follow_tree {clock_port} {
    set block [ord::get_db_block]

    # Chains as they stand
    set chain_of {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$block findBTerm $::scan_in\[$chain\]] getNet]
        while 1 {
            set stops [scan_stops $net]
            if {[llength $stops] != 1} { error "chain $chain forks or stops after [$net getName]" }
            set stop [lindex $stops 0]
            if {[$stop getName] eq "$::scan_out\[$chain\]"} break
            dict set chain_of [$stop getName] $chain
            set net [[$stop findITerm QN] getNet]
        }
    }

    set ::scan_walk {}
    set ::scan_walked {}
    set port [$block findBTerm $clock_port]
    lassign [$port getFirstPinLocation] found x y
    scan_tree_walk [$port getNet] $x $y
    set orders [lrepeat $::scan_chains {}]
    foreach inst $::scan_walk {
        set name [$inst getName]
        if {![dict exists $chain_of $name]} continue
        set chain [dict get $chain_of $name]
        lset orders $chain [concat [lindex $orders $chain] [list $inst]]
        dict unset chain_of $name
    }
    if {[dict size $chain_of]} { error "[dict size $chain_of] chained flops are off the clock tree" }

    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set order [lindex $orders $chain]

        # The flop nearest the scan output ends the chain, so that the port's path stays short
        set port [$block findBTerm $::scan_out\[$chain\]]
        lassign [$port getFirstPinLocation] found port_x port_y
        set nearest 0
        set best {}
        set index 0
        foreach inst $order {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$best eq {} || $distance < $best} {
                set best $distance
                set nearest $index
            }
            incr index
        }
        set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]

        set tail [lindex $order end]
        foreach pattern $::sync_first_stages {
            if {[string match $pattern [$tail getName]]} {
                set order [lreplace $order end-1 end $tail [lindex $order end-1]]
                break
            }
        }
        # A buffer beside the input pin takes the port and drives the first flop. The wire inside
        # then hangs on a cell of the slice, which the timing views model, and not on the
        # driver at the level above, which they cannot.
        set in_port [$block findBTerm $::scan_in\[$chain\]]
        lassign [$in_port getFirstPinLocation] found in_x in_y
        set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_in_buffer] scan_in_buffer_$chain]
        [$in_buffer findITerm A] connect [$in_port getNet]
        set source [odb::dbNet_create $block scan_in_drive_$chain]
        [$in_buffer findITerm Y] connect $source
        set core [$block getCoreArea]
        set x [expr {min(max($in_x, [$core xMin]), [$core xMax] - [[$in_buffer getMaster] getWidth])}]
        set y [expr {min(max($in_y, [$core yMin]), [$core yMax] - [[$in_buffer getMaster] getHeight])}]
        $in_buffer setLocation $x $y
        $in_buffer setPlacementStatus PLACED
        foreach inst $order {
            set pin [$inst findITerm SI]
            $pin disconnect
            $pin connect $source
            set source [[$inst findITerm QN] getNet]
        }

        # A buffer beside the pin drives the port, which a flop should not drive itself
        set port [$block findBTerm $::scan_out\[$chain\]]
        set port_net [$port getNet]
        $port disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $source
        if {[llength [$port_net getITerms]] == 0} {
            set drive $port_net
        } else {
            set drive [odb::dbNet_create $block scan_out_drive_$chain]
        }
        [$buffer findITerm Y] connect $drive
        $port connect $drive
        set core [$block getCoreArea]
        set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend lengths [llength $order]
    }

    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![scan_is_repeater $inst] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
                    odb::dbInst_destroy $inst
                    if {$net ne "NULL"} { odb::dbNet_destroy $net }
                    incr removed
                    set found 1
                    break
                }
            }
        }
    }
    list $lengths $removed
}
