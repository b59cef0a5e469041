# Placed slice or top against the floorplan and scan plan (CHECK_LEVEL slice or top, CHECK_DEF optional)

set level $::env(CHECK_LEVEL)
if {$level ni {slice top}} {
    puts "CHECK_LEVEL must be slice or top, not $level"
    exit 2
}
foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}

# Flow settings, read in a child interpreter so that theirs and ours don't mix
proc settings {file} {
    set child [interp create]
    $child eval [list source $file]
    return $child
}
set slice_settings [settings flow/slice/settings.tcl]
set top_settings [settings flow/top/settings.tcl]
proc slice_setting {name} { $::slice_settings eval [list set $name] }
proc top_setting {name} { $::top_settings eval [list set $name] }

set passed 0
set failed 0
proc report {ok name detail} {
    if {$ok} {
        incr ::passed
        puts [format "ok    %-22s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "MISS  %-22s %s" $name $detail]
    }
}

if {$level eq "slice"} {
    set def [slice_setting build]/place.def
} else {
    set def [top_setting build]/place.def
}
if {[info exists ::env(CHECK_DEF)]} { set def $::env(CHECK_DEF) }
if {![file readable $def]} {
    puts "no placed design at $def"
    exit 2
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
if {$level eq "top"} { read_lef [top_setting slice_lef] }
read_def $def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc level_of {name} { [$::tech findLayer $name] getRoutingLevel }
proc range_within {range low high} {
    lassign [split $range -] first last
    expr {[level_of $first] >= [level_of $low] && [level_of $last] <= [level_of $high]}
}
set die [$block getDieArea]

# Outline
set file [open $def]
set text [read $file]
close $file
regexp {DIEAREA([^;]*);} $text -> points
set corners [regexp -all {\(} $points]
report [expr {$corners == 2}] outline "DIEAREA has $corners points, [format %.3f [um [$die dx]]] x [format %.3f [um [$die dy]]] um"

# Which edges a port's shapes touch
proc edges_of {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$::die xMin]} { lappend found west }
            if {[$box xMax] >= [$::die xMax]} { lappend found east }
            if {[$box yMin] <= [$::die yMin]} { lappend found south }
            if {[$box yMax] >= [$::die yMax]} { lappend found north }
        }
    }
    lsort -unique $found
}
proc layers_of {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend found [[$box getTechLayer] getName] }
    }
    lsort -unique $found
}
# A DEF keeps the escapes of bus brackets in instance names.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\[ \\[ \] \\]} $name]] }
    return $inst
}
proc matches {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set hop 0} {$hop < 32} {incr hop} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set iterm ""
        foreach input [$cell getITerms] {
            if {![$input isInputSignal]} continue
            if {[string match ICG* [[$cell getMaster] getName]]} {
                if {[[$input getMTerm] getName] eq "CLK"} { set iterm $input }
            } elseif {$iterm eq ""} {
                set iterm $input
            }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_block {inst} { [$inst getMaster] isBlock }
proc is_repeater {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1 && ![is_scan_flop $inst] && ![is_block $inst]}
}

# Next stops of a chain from a net, through buffers and inverters: scan inputs of flops and blocks,
# and scan output ports
proc chain_stops {net} {
    set stops {}
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend stops [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst] && $pin eq "SI"} {
                    lappend stops [list flop $inst]
                } elseif {[is_block $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    lappend stops [list block $inst $index]
                } elseif {[is_repeater $inst]} {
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

# Follows the chain from one scan input port; returns {end_port flops clocks last_flop} or an error text.
proc trace_chain {index} {
    set port [$::block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return "no net on scan_in\[$index\]" }
    set net [$port getNet]
    set flops {}
    set clocks {}
    set last ""
    while 1 {
        set stops [chain_stops $net]
        if {[llength $stops] != 1} { return "[llength $stops] scan stops after [expr {$last eq {} ? {the port} : [$last getName]}]" }
        lassign [lindex $stops 0] kind object extra
        switch $kind {
            port {
                return [list [$object getName] $flops [lsort -unique $clocks] $last]
            }
            flop {
                if {[dict exists $::chained [$object getName]]} { return "[$object getName] is in two chains" }
                dict set ::chained [$object getName] 1
                lappend flops [$object getName]
                lappend clocks [clock_root [$object findITerm CLK]]
                set last $object
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} { return "[$object getName] drives no net" }
            }
            block {
                lappend clocks [clock_root [$object findITerm clk]]
                set last $object
                set out [$object findITerm "scan_out\[$extra\]"]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} { return "[$object getName] has no net on scan_out\[$extra\]" }
                lappend flops "[$object getName]/scan_out\[$extra\]"
                set net [$out getNet]
            }
        }
    }
}

proc check_chains {count register_chains first_stages} {
    set ::chained {}
    for {set index 0} {$index < $count} {incr index} {
        set result [trace_chain $index]
        if {[llength $result] != 4} {
            report 0 "scan chain $index" $result
            continue
        }
        lassign $result end flops clocks last
        set expected [expr {$index in $register_chains ? "reg_clk" : "clk"}]
        set ok [expr {$end eq "scan_out\[$index\]" && $clocks eq $expected}]
        set detail "[llength $flops] stops to $end on $clocks"
        if {$last ne "" && ![is_block $last] && [matches [$last getName] $first_stages]} {
            set ok 0
            append detail ", ends on synchroniser stage [$last getName]"
        }
        report $ok "scan chain $index" $detail
    }
    # Spare flops stay off the chains
    set loose 0
    set example ""
    set spares 0
    set chained_spares {}
    foreach inst [$::block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            if {[dict exists $::chained [$inst getName]]} { lappend chained_spares [$inst getName] }
        } elseif {![dict exists $::chained [$inst getName]]} {
            incr loose
            if {$example eq ""} { set example [$inst getName] }
        }
    }
    report [expr {$loose == 0}] "scan coverage" "[expr {[dict size $::chained] - [llength $chained_spares]}] flops chained, $loose left out $example"
    report [expr {![llength $chained_spares]}] "spare flops" "$spares off the chains[expr {[llength $chained_spares] ? ", but [lrange $chained_spares 0 2] chained" : ""}]"
    set extra [$::block findBTerm "scan_in\[$count\]"]
    report [expr {$extra eq "NULL"}] "scan chain count" "$count chains planned"
}

if {$level eq "slice"} {
    # Utilisation
    # The outline holds cells, taps, macros and the hold cells still to come at 54%. After
    # placement, repair has added a few buffers and the hold cells are not yet in, so we accept
    # 3 points either way; outside that the outline no longer fits the netlist. The slice's core is
    # its whole die, and a DEF keeps no core of its own, so the share is taken over the die.
    set target [slice_setting utilisation]
    report [expr {abs($target - 0.54) < 1e-9}] "utilisation setting" "flow sizes the outline at [expr {100 * $target}]%"
    set core $die
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set share [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]
    report [expr {abs($share - 54.0) <= 3.0}] utilisation [format "%.1f%% of the core (54 +- 3)" $share]

    # Macro column
    set macros {}
    foreach inst [$block getInsts] { if {[is_block $inst]} { lappend macros $inst } }
    set halo [slice_setting macro_halo]
    set step [slice_setting macro_grid]
    set west 0
    set east 0
    set astray {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        set on_west [expr {[$box xMin] == [$die xMin]}]
        set on_east [expr {[$box xMax] >= [$die xMax] - [$block getDbUnitsPerMicron]}]
        set west_name 0
        foreach pattern [slice_setting west_macros] { if {[string match $pattern $name]} { set west_name 1 } }
        set east_name 0
        foreach pattern [slice_setting east_macros] { if {[string match $pattern $name]} { set east_name 1 } }
        if {$west_name && $on_west} {
            incr west
        } elseif {$east_name && $on_east} {
            incr east
        } else {
            lappend astray $name
        }
    }
    set file [open [slice_setting package]]
    set package [read $file]
    close $file
    regexp {localparam\s+int\s+PATHS\s*=\s*(\d+)} $package -> paths
    regexp {localparam\s+int\s+BITMAP_MACROS\s*=\s*(\d+)} $package -> bitmap_count
    set west_count [expr {$paths / 2 + 1}]
    set ok [expr {$west == $west_count && $east == $bitmap_count && $west + $east == [llength $macros]}]
    report $ok "macro columns" "$west on the west edge (scoreboard and flow state) and $east on the east edge (bitmap) of [llength $macros] macros, PATHS $paths[expr {[llength $astray] ? ", astray: $astray" : ""}]"
    set macro_master [$db findMaster [slice_setting macro_master]]
    set macro_height [um [$macro_master getHeight]]
    set pitch [expr {ceil($macro_height / $step - 1e-9) * $step}]
    set tallest [tcl::mathfunc::max $west_count $bitmap_count]
    set column [expr {($tallest - 1) * $pitch + $macro_height + 2 * $halo}]
    report [expr {[um [$die dy]] >= $column - 1e-6}] "outline height" \
        [format "%.3f um for a column of %d macros with halos, %.3f um" [um [$die dy]] $tallest $column]

    # Macro pins face the core's middle
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set wrong {}
    foreach inst $macros {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set sum 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr pins
        }
        set facing_east [expr {$sum / $pins > $middle}]
        if {$facing_east != ($middle < $centre)} { lappend wrong "[$inst getName] [$inst getOrient]" }
    }
    report [expr {![llength $wrong]}] "macro orientation" "[llength $macros] macros, pins facing inward [expr {[llength $wrong] ? "but $wrong" : ""}]"

    # Halos: neither rows nor cells within the halo around a macro
    set margin [expr {round(($halo - 0.01) * $dbu)}]
    set intruders {}
    foreach inst $macros {
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $margin}]
        set bottom [expr {[$box yMin] - $margin}]
        set top [expr {[$box yMax] + $margin}]
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
                lappend intruders [$row getName]
            }
        }
    }
    report [expr {![llength $intruders]}] "macro halos" "[llength $intruders] rows within $halo um of a macro"

    # Pins
    set strays {}
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend supply_layers {*}[layers_of $bterm]
            continue
        }
        if {[edges_of $bterm] ne "south" || [level_of [lindex [layers_of $bterm] end]] > [level_of M5]} {
            lappend strays "[$bterm getName] [edges_of $bterm] [layers_of $bterm]"
        }
    }
    report [expr {![llength $strays]}] "pins on south edge" "[llength $strays] signal pins elsewhere or above M5 [lrange $strays 0 2]"
    set supply_layers [lsort -unique $supply_layers]
    report [expr {$supply_layers eq "M6"}] "supply pins" "on $supply_layers"

    # Routing layers
    set ok [expr {[range_within [slice_setting signal_layers] M1 M5] && [range_within [slice_setting clock_layers] M1 M5]
        && [level_of [slice_setting pin_layer]] <= [level_of M5]}]
    report $ok "routing layers" "signals [slice_setting signal_layers], clock [slice_setting clock_layers], pins [slice_setting pin_layer]"

    # Scan
    set chains [slice_setting scan_chains]
    report [expr {$chains == 2}] "scan setting" "$chains chains"
    check_chains $chains {} [slice_setting sync_first_stages]
} else {
    # Slices by bank and column
    set slice_name [top_setting slice_name]
    set columns [top_setting columns]
    set slices {}
    for {set k 0} {$k < 2 * $columns} {incr k} {
        set inst [find_inst [format $slice_name $k]]
        if {$inst eq "NULL"} {
            report 0 "slice $k" "no [format $slice_name $k]"
            continue
        }
        lappend slices $k $inst
    }
    if {[llength $slices] != 4 * $columns} {
        puts "[expr {$passed + $failed}] checks: $passed passed, $failed failed"
        exit 1
    }
    set north_low [$die yMax]
    set south_high [$die yMin]
    foreach {k inst} $slices {
        set box [$inst getBBox]
        if {$k % 2 == 0} {
            set north_low [tcl::mathfunc::min $north_low [$box yMin]]
        } else {
            set south_high [tcl::mathfunc::max $south_high [$box yMax]]
        }
    }
    set wrong {}
    foreach {k inst} $slices {
        set box [$inst getBBox]
        set status [$inst getPlacementStatus]
        if {$k % 2 == 0} {
            set ok [expr {[$inst getOrient] eq "R0" && [$box yMin] >= $south_high}]
        } else {
            set above [dict get $slices [expr {$k - 1}]]
            set ok [expr {[$inst getOrient] eq "MX" && [$box yMax] <= $north_low && [$box xMin] == [[$above getBBox] xMin]}]
        }
        if {$k >= 2} {
            set ok [expr {$ok && [$box xMin] > [[[dict get $slices [expr {$k - 2}]] getBBox] xMin]}]
        }
        if {!$ok || $status ni {FIRM FIXED LOCKED}} { lappend wrong "$k [$inst getOrient] $status" }
    }
    report [expr {![llength $wrong]}] "slice orientation" "north bank R0, south bank MX, 2c above 2c+1, columns west to east [expr {[llength $wrong] ? "but $wrong" : ""}]"
    report [expr {$north_low > $south_high}] spine [format "%.3f um between the banks" [um [expr {$north_low - $south_high}]]]

    # Slice pins on the top's tracks
    set off 0
    set total 0
    foreach {k inst} $slices {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set mterm [$iterm getMTerm]
            set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
            set grid [$block findTrackGrid $layer]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr total
            if {[lsearch -exact -integer -sorted [$grid getGridX] $x] < 0} { incr off }
        }
    }
    report [expr {$off == 0}] "slice pins on tracks" "$off of $total pins off the top's tracks"

    # Channels
    set limit [top_setting channel_limit]
    set widths {}
    set open {}
    set blockages [lmap blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        $blockage getBBox
    }]
    foreach bank {0 1} {
        for {set column 0} {$column < $columns - 1} {incr column} {
            set left [[dict get $slices [expr {2 * $column + $bank}]] getBBox]
            set right [[dict get $slices [expr {2 * $column + 2 + $bank}]] getBBox]
            set width [um [expr {[$right xMin] - [$left xMax]}]]
            lappend widths [format %.3f $width]
            set covered 0
            foreach box $blockages {
                if {[$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin]
                    && [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} { set covered 1 }
            }
            if {!$covered} { lappend open "bank $bank after column $column" }
        }
    }
    set widest [tcl::mathfunc::max {*}$widths]
    report [expr {$widest <= 12.0 && $limit <= 12.0 && [tcl::mathfunc::min {*}$widths] >= 0}] channels "widths $widths um, limit 12"
    report [expr {![llength $open]}] "channel blockages" "hard placement blockage over every channel [expr {[llength $open] ? "but $open" : ""}]"

    # Pins on their planned edges
    set south_column [top_setting south_channel]
    set channel_left [[dict get $slices [expr {2 * $south_column + 1}]] getBBox]
    set channel_right [[dict get $slices [expr {2 * $south_column + 3}]] getBBox]
    set strays {}
    set counts {west 0 east 0 south 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[matches $name [top_setting west_ports]]} {
            set edge west
        } elseif {[matches $name [top_setting east_ports]]} {
            set edge east
        } elseif {[matches $name [top_setting south_ports]]} {
            set edge south
        } else {
            lappend strays "$name unplanned"
            continue
        }
        dict incr counts $edge
        set ok [expr {[edges_of $bterm] eq $edge && [level_of [lindex [layers_of $bterm] end]] <= [level_of M7]}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {$edge eq "south"} {
                    if {[$box xMin] < [$channel_left xMax] || [$box xMax] > [$channel_right xMin]} { set ok 0 }
                } elseif {[$box yMin] < $south_high || [$box yMax] > $north_low} {
                    set ok 0
                }
            }
        }
        if {!$ok} { lappend strays "$name [edges_of $bterm] [layers_of $bterm]" }
    }
    report [expr {![llength $strays]}] "pins on planned edges" "[dict get $counts west] west and [dict get $counts east] east at the spine, [dict get $counts south] south in channel $south_column [expr {[llength $strays] ? "but [llength $strays] astray: [lrange $strays 0 2]" : ""}]"

    # Routing layers and supply mesh
    set ok [expr {[range_within [top_setting signal_layers] M1 M7] && [range_within [top_setting clock_layers] M1 M7]}]
    foreach layer [concat [top_setting edge_layers] [top_setting south_layers]] {
        if {[level_of $layer] > [level_of M7]} { set ok 0 }
    }
    report $ok "routing layers" "signals [top_setting signal_layers], clock [top_setting clock_layers], pins [top_setting edge_layers] [top_setting south_layers]"
    set mesh {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer in {M8 M9}} { dict set mesh $layer [$net getName] 1 }
            }
        }
    }
    set ok [expr {[top_setting supply_layers] eq {M8 M9}}]
    foreach layer {M8 M9} {
        if {![dict exists $mesh $layer] || [lsort [dict keys [dict get $mesh $layer]]] ne {VDD VSS}} { set ok 0 }
    }
    report $ok "supply mesh" "M8 and M9 carry [expr {[dict size $mesh] ? [lsort -unique [concat {*}[lmap layer [dict keys $mesh] { dict keys [dict get $mesh $layer] }]]] : "nothing"}]"

    # Scan: one chain for each slice chain, and the register chain
    set chains [expr {2 * 2 * $columns + 1}]
    report [expr {$chains == 17 && [top_setting register_chain] == 16}] "scan setting" "$chains chains, reg_clk on [top_setting register_chain]"
    check_chains $chains [list [top_setting register_chain]] [top_setting sync_first_stages]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
