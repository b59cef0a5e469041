# Spare cells of either level: planned, placed and tied once after the first global placement, then held

# A spare group keeps its cells side by side in one row, each named spare_gNN_KIND_I, with the
# group's tie cell spare_gNN_tielo on the net spare_gNN_low. The plan in the level's settings gives
# the kinds and counts of a group; kinds listed in spare_alternate take turns from group to group.

proc spare_name {group kind index} { format "spare_g%02d_%s_%d" $group $kind $index }
proc spare_tie_name {group} { format "spare_g%02d_tielo" $group }
proc spare_net_name {group} { format "spare_g%02d_low" $group }
proc is_spare {inst} { string match spare_* [$inst getName] }

# Kinds of one group, as {kind master count}
proc spare_group_kinds {group} {
    set kinds {}
    foreach {kind master count} $::spare_kinds {
        set turn [lsearch -exact $::spare_alternate $kind]
        if {$turn >= 0 && $group % [llength $::spare_alternate] != $turn} continue
        lappend kinds $kind $master $count
    }
    return $kinds
}

# Planned count of each kind over the level, the tie cells included
proc spare_plan {} {
    set plan {}
    foreach {kind master count} $::spare_kinds { dict set plan $kind 0 }
    dict set plan tielo 0
    for {set group 1} {$group <= $::spare_groups} {incr group} {
        foreach {kind master count} [spare_group_kinds $group] { dict incr plan $kind $count }
        dict incr plan tielo
    }
    return $plan
}

proc spare_master_of {kind} {
    if {$kind eq "tielo"} { return $::spare_tie_cell }
    foreach {name master count} $::spare_kinds {
        if {$name eq $kind} { return $master }
    }
    error "no spare kind $kind"
}

# Name of a cell as the timer gives it, without the database's escapes
proc spare_cell_name {inst} { string map {\\ {}} [$inst getName] }

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Logic cells of the level, the spares, taps, fill and macros left out
proc spare_logic_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# Focus cells, as a dict of names: every logic cell that spare_focus names, and the cells in the
# fan-in cones of the data pins of the registers that spare_focus_cones names, crossing at most
# spare_focus_levels cells (0 for the whole cone). The cones stop at registers, macros and ports,
# and those that start them stay out unless spare_focus names them. The walk needs the timing
# graph, so the list is taken where the spares are placed and kept in reports/spares_focus.txt.
proc spare_focus_cells {} {
    set focus {}
    foreach inst [spare_logic_cells] {
        set name [spare_cell_name $inst]
        foreach pattern $::spare_focus {
            if {[string match $pattern $name]} {
                dict set focus $name 1
                break
            }
        }
    }

    if {![llength $::spare_focus_cones]} { return $focus }

    # The kit's flops take their data on D. SI and SE would pull in the scan chain and its enable.
    set registers {}
    foreach pattern $::spare_focus_cones {
        foreach cell [get_cells -quiet $pattern] {
            set master [get_lib_cells -quiet -of_objects $cell]
            if {$master ne "" && [get_property $master is_sequential]} { lappend registers $cell }
        }
    }
    if {![llength $registers]} { error "spare_focus_cones names no register" }
    set pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
    if {![llength $pins]} { error "the registers of spare_focus_cones have no D pin" }

    set block [ord::get_db_block]
    foreach cell [get_fanin -to $pins -flat -only_cells -levels $::spare_focus_levels] {
        set name [get_full_name $cell]
        if {$name eq "" || [dict exists $focus $name]} continue
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master eq "" || [get_property $master is_sequential]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_spare $inst]} continue
        dict set focus $name 1
    }
    return $focus
}

# Row area in bins of bin um, as a dict from {i j} to 1 where a focus cell lies in the bin and 0
# elsewhere. Bins under blocks and hard blockages are left out.
proc spare_bins {bin focus} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($bin * $dbu)}]
    set covers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend covers [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend covers [$blockage getBBox] }
    }
    set bins {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set i [expr {[$box xMin] / $step}]} {$i * $step < [$box xMax]} {incr i} {
            for {set j [expr {[$box yMin] / $step}]} {$j * $step < [$box yMax]} {incr j} {
                set x [expr {($i * $step + $step / 2)}]
                set y [expr {($j * $step + $step / 2)}]
                if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
                set covered 0
                foreach cover $covers {
                    if {$x >= [$cover xMin] && $x < [$cover xMax] && $y >= [$cover yMin] && $y < [$cover yMax]} {
                        set covered 1
                        break
                    }
                }
                if {!$covered} { dict set bins [list $i $j] 0 }
            }
        }
    }

    # A focus cell that global placement left over a block or off the rows counts in the nearest
    # row bin, since legalisation moves it there.
    foreach inst [spare_logic_cells] {
        if {![dict exists $focus [spare_cell_name $inst]]} continue
        lassign [spare_centre $inst] x y
        set key [list [expr {$x / $step}] [expr {$y / $step}]]
        if {![dict exists $bins $key]} {
            lassign $key ci cj
            set best ""
            dict for {candidate value} $bins {
                lassign $candidate i j
                set distance [expr {($i - $ci) * ($i - $ci) + ($j - $cj) * ($j - $cj)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set key $candidate
                }
            }
        }
        dict set bins $key 1
    }
    return $bins
}

# Bin steps within the larger of two reaches (in bins) of a centre, each as {di dj within near}:
# within the general reach, and within the focus reach
proc spare_disc {reach focus} {
    set steps {}
    set outer [expr {max($reach, $focus)}]
    set span [expr {int(floor($outer))}]
    for {set i -$span} {$i <= $span} {incr i} {
        for {set j -$span} {$j <= $span} {incr j} {
            set distance [expr {hypot($i, $j)}]
            if {$distance <= $outer} { lappend steps $i $j [expr {$distance <= $reach}] [expr {$distance <= $focus}] }
        }
    }
    return $steps
}

# Greedy cover: the bin that reaches the most uncovered bins is the next centre, until every bin
# is within reach of a centre and every focus bin within the focus reach (both in bins). Gains
# change only near the last centre, so only those are counted again. Stops early past limit
# centres.
proc spare_cover {bins reach focus limit} {
    set disc [spare_disc $reach $focus]
    set span [expr {2 * max($reach, $focus)}]
    set open $bins
    set chosen {}
    set gains {}
    set stale [dict keys $bins]
    while {[dict size $open] && [llength $chosen] <= $limit} {
        foreach key $stale {
            lassign $key i j
            set gain 0
            foreach {di dj within near} $disc {
                set other [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {[dict exists $open $other] && ([dict get $open $other] ? $near : $within)} { incr gain }
            }
            dict set gains $key $gain
        }
        set best ""
        set best_gain 0
        dict for {key gain} $gains {
            if {$gain > $best_gain} {
                set best $key
                set best_gain $gain
            }
        }
        lassign $best bi bj
        lappend chosen $best
        foreach {di dj within near} $disc {
            set other [list [expr {$bi + $di}] [expr {$bj + $dj}]]
            if {[dict exists $open $other] && ([dict get $open $other] ? $near : $within)} { dict unset open $other }
        }
        set stale {}
        dict for {key gain} $gains {
            lassign $key i j
            if {abs($i - $bi) <= $span && abs($j - $bj) <= $span} { lappend stale $key }
        }
    }
    return $chosen
}

# Further centres, each at the bin farthest from those chosen, a focus bin counting weight times
# as far
proc spare_fill {bins chosen total weight} {
    set keys [dict keys $bins]
    set distances {}
    foreach key $keys {
        lassign $key i j
        set nearest Inf
        foreach centre $chosen { set nearest [expr {min($nearest, hypot($i - [lindex $centre 0], $j - [lindex $centre 1]))}] }
        lappend distances [expr {[dict get $bins $key] ? $weight * $nearest : $nearest}]
    }
    while {[llength $chosen] < $total} {
        set best 0
        set index 0
        foreach distance $distances {
            if {$distance > [lindex $distances $best]} { set best $index }
            incr index
        }
        lassign [lindex $keys $best] bi bj
        lappend chosen [list $bi $bj]
        set index 0
        foreach key $keys {
            lassign $key i j
            set distance [expr {hypot($i - $bi, $j - $bj) * ([dict get $bins $key] ? $weight : 1)}]
            if {$distance < [lindex $distances $index]} { lset distances $index $distance }
            incr index
        }
    }
    return $chosen
}

# Obstacles in a row: fixed cells, blockages and groups placed so far, as sorted {x1 x2} in dbu
proc spare_row_obstacles {row obstacles} {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} { lappend taken [list $x1 $x2] }
    }
    lsort -integer -index 0 $taken
}

# Legal spot nearest a target for a run of width dbu: {row x} or "" if no row has room
proc spare_spot {rows obstacles target width} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $target tx ty
    set tx [expr {round($tx * $dbu)}]
    set ty [expr {round($ty * $dbu)}]
    set best ""
    set best_cost Inf
    foreach entry $rows {
        lassign $entry row centre
        set dy [expr {abs($centre - $ty)}]
        if {$dy >= $best_cost} continue
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set start $origin
        foreach span [concat [spare_row_obstacles $row $obstacles] [list [list [$box xMax] [$box xMax]]]] {
            lassign $span x1 x2
            # Free from start to x1, on the site grid
            set low [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
            set high [expr {$origin + (($x1 - $origin) / $site) * $site - $width}]
            if {$high >= $low} {
                set x [expr {$tx - $width / 2}]
                set x [expr {$origin + round(double($x - $origin) / $site) * $site}]
                set x [expr {min(max($x, $low), $high)}]
                set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {$cost < $best_cost} {
                    set best [list $row $x]
                    set best_cost $cost
                }
            }
            set start [expr {max($start, $x2)}]
        }
    }
    return $best
}

# Outline of each group, as a dict from group to {x1 y1 x2 y2} in dbu
proc spare_outlines {} {
    set outlines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_g(\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        set group [scan $group %d]
        if {[dict exists $outlines $group]} {
            lassign [dict get $outlines $group] x1 y1 x2 y2
            dict set outlines $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $outlines
}

# Distance in um from a point (dbu) to the nearest group's outline
proc spare_distance {outlines x y} {
    set nearest Inf
    dict for {group outline} $outlines {
        lassign $outline x1 y1 x2 y2
        set nearest [expr {min($nearest, hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)))}]
    }
    expr {$nearest / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Distance of every logic cell from the nearest group, as a dict from name to um
proc spare_distances {} {
    set outlines [spare_outlines]
    set distances {}
    foreach inst [spare_logic_cells] {
        dict set distances [spare_cell_name $inst] [spare_distance $outlines {*}[spare_centre $inst]]
    }
    return $distances
}

# Focus cells with their distances at one stage: the list taken at insertion, or a later stage's
proc spare_focus_file {stage} {
    expr {$stage eq "insertion" ? "$::reports/spares_focus.txt" : "$::reports/spares_focus_$stage.txt"}
}

proc spare_focus_write {stage focus distances} {
    set file [open [spare_focus_file $stage] w]
    dict for {name distance} $distances {
        if {[dict exists $focus $name]} { puts $file [list $name [format %.2f $distance]] }
    }
    close $file
}

proc spare_focus_read {stage} {
    set distances {}
    if {![file exists [spare_focus_file $stage]]} { return $distances }
    set file [open [spare_focus_file $stage]]
    foreach line [split [string trim [read $file]] \n] { dict set distances {*}$line }
    close $file
    return $distances
}

# Groups after the first global placement
# The targets cover the whole row area within spare_reach, so that cells that placement and repair
# move later stay within reach, and the bins that hold focus cells within spare_focus_reach, both
# less spare_margin. The cover then shrinks both reaches alike while the planned groups still
# suffice, and groups left over go where the rows are farthest from one. Each group then takes the
# nearest free run of sites; its cells are tied low, placed LOCKED and set dont_touch.
proc spares_insert {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Focus cells and bins
    set focus [spare_focus_cells]
    set bins [spare_bins $::spare_bin $focus]
    set focus_bins [llength [lsearch -all -exact [dict values $bins] 1]]

    # Reaches in bins
    set reach [expr {($::spare_reach - $::spare_margin) / $::spare_bin}]
    set focus_reach [expr {($::spare_focus_reach - $::spare_margin) / $::spare_bin}]
    if {$focus_reach <= 0} { error "spare_focus_reach $::spare_focus_reach um leaves nothing after spare_margin $::spare_margin um" }
    set chosen [spare_cover $bins $reach $focus_reach $::spare_groups]
    if {[llength $chosen] > $::spare_groups} {
        error [format "%d spare groups cannot reach %d focus cells (%d of %d bins) within %.1f um and every row within %.1f um" \
            $::spare_groups [dict size $focus] $focus_bins [dict size $bins] [expr {$focus_reach * $::spare_bin}] [expr {$reach * $::spare_bin}]]
    }

    # The smallest share of both reaches whose cover takes no more groups than planned
    set low 0.0
    set high 1.0
    for {set step 0} {$step < 5} {incr step} {
        set middle [expr {($low + $high) / 2}]
        set trial [spare_cover $bins [expr {$middle * $reach}] [expr {$middle * $focus_reach}] $::spare_groups]
        if {[llength $trial] > $::spare_groups} {
            set low $middle
        } else {
            set high $middle
            set chosen $trial
        }
    }
    set covering [llength $chosen]
    set chosen [spare_fill $bins $chosen $::spare_groups [expr {$reach / $focus_reach}]]

    # Targets in microns, numbered west to east within bands four bins high, south to north
    set targets [lmap centre [lsort -integer -index 0 [lsort -integer -index 1 $chosen]] {
        lassign $centre i j
        list [expr {($i + 0.5) * $::spare_bin}] [expr {($j + 0.5) * $::spare_bin}] [expr {$j / 4}]
    }]
    set targets [lsort -integer -index 2 $targets]

    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list $row [expr {([$box yMin] + [$box yMax]) / 2}]
    }]

    set total 0
    set shift 0.0
    for {set group 1} {$group <= $::spare_groups} {incr group} {
        set cells {}
        foreach {kind master count} [spare_group_kinds $group] {
            for {set index 1} {$index <= $count} {incr index} { lappend cells [spare_name $group $kind $index] $master }
        }
        lappend cells [spare_tie_name $group] $::spare_tie_cell
        set width 0
        foreach {name master} $cells { incr width [[$db findMaster $master] getWidth] }

        set target [lrange [lindex $targets [expr {$group - 1}]] 0 1]
        set spot [spare_spot $rows $obstacles $target $width]
        if {$spot eq ""} { error "no row has room for spare group $group near $target" }
        lassign $spot row x
        set y [lindex [$row getOrigin] 1]
        set shift [expr {max($shift, hypot(double($x + $width / 2) / $dbu - [lindex $target 0], double($y) / $dbu - [lindex $target 1]))}]
        lappend obstacles [list $x $y [expr {$x + $width}] [expr {$y + [[$row getSite] getHeight]}]]

        set net [odb::dbNet_create $block [spare_net_name $group]]
        foreach {name master} $cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
                if {[$iterm isOutputSignal] && [string match *tielo $name]} { $iterm connect $net }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            incr x [[$inst getMaster] getWidth]
            incr total
        }
    }
    global_connect

    # dont_touch once wired, but for the flops, which would stop the tree builder
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
    }
    for {set group 1} {$group <= $::spare_groups} {incr group} { set_dont_touch [get_nets [spare_net_name $group]] }
    spare_record

    # Reach as placed, and the focus list with it
    set distances [spare_distances]
    spare_focus_write insertion $focus $distances
    set far 0.0
    set far_focus 0.0
    dict for {name distance} $distances {
        set far [expr {max($far, $distance)}]
        if {[dict exists $focus $name]} { set far_focus [expr {max($far_focus, $distance)}] }
    }
    set summary [format "%d cells in %d groups, %d of them reaching %d focus cells within %.1f um and every row within %.1f um, moved up to %.1f um to legal rows; as placed, focus cells lie within %.1f um of a group and logic cells within %.1f um" \
        $total $::spare_groups $covering [dict size $focus] [expr {$high * $focus_reach * $::spare_bin}] [expr {$high * $reach * $::spare_bin}] \
        $shift $far_focus $far]
    if {$far_focus > $::spare_focus_reach || $far > $::spare_reach} {
        error [format "%s, beyond %.1f um or %.1f um" $summary $::spare_focus_reach $::spare_reach]
    }
    return $summary
}

# The spares as placed, which every later stage must keep: name master x y orient
proc spare_state {} {
    set block [ord::get_db_block]
    set state {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc spare_record {} {
    set file [open $::reports/spares_placed.txt w]
    dict for {name state} [spare_state] { puts $file "$name $state" }
    close $file
}

# Every later stage: each spare as placed, LOCKED, dont_touch (flops aside), its inputs and its
# tie on its group's net and no output on another net. Any change stops the stage. The focus
# cells' distances then go to the stage's own list, which the finish report traces.
proc spares_check {stage} {
    set block [ord::get_db_block]
    set file [open $::reports/spares_placed.txt]
    set placed {}
    foreach line [split [string trim [read $file]] \n] { dict set placed [lindex $line 0] [lrange $line 1 end] }
    close $file
    set now [spare_state]
    set faults {}
    dict for {name state} $placed {
        if {![dict exists $now $name]} {
            lappend faults "$name is gone"
            continue
        }
        if {[dict get $now $name] ne $state} { lappend faults "$name was $state, is [dict get $now $name]" }
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] ne "LOCKED"} { lappend faults "$name is [$inst getPlacementStatus]" }
        set flop [string match SDFH* [[$inst getMaster] getName]]
        if {!$flop && ![$inst isDoNotTouch]} { lappend faults "$name lost dont_touch" }
        regexp {^(spare_g\d+)_} $name -> group
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [string match *tielo $name])} {
                if {$net eq "NULL" || [$net getName] ne "${group}_low"} { lappend faults "$name/[[$iterm getMTerm] getName] is off ${group}_low" }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    dict for {name state} $now {
        if {![dict exists $placed $name]} { lappend faults "$name was not placed with the spares" }
    }
    foreach net [$block getNets] {
        if {[string match spare_g*_low [$net getName]] && ![$net isDoNotTouch]} { lappend faults "[$net getName] lost dont_touch" }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "stage $stage changed the spare cells, [llength $faults] faults"
    }
    puts "Spare cells after $stage: [dict size $now] as placed"

    set focus [spare_focus_read insertion]
    if {[dict size $focus]} { spare_focus_write $stage $focus [spare_distances] }
}

# The finish report: spares by kind against the plan, and the reach of the groups. A kind off the
# plan, a logic cell beyond spare_reach or a focus cell beyond spare_focus_reach fails the stage.
# The focus cells are those listed at insertion that are still there. Cells that repair added to
# the cones since (buffers, hold cells) are measured and reported but not held to the focus
# reach, because a change connects to the logic cells at either end of their nets.
proc spares_report {} {
    set block [ord::get_db_block]
    set counts {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        if {![regexp {^spare_g(\d+)_([a-z0-9]+)} [$inst getName] -> group kind]} {
            dict incr counts "unknown"
            continue
        }
        dict incr counts $kind
        if {[spare_master_of $kind] ne [[$inst getMaster] getName]} { dict incr counts "$kind as [[$inst getMaster] getName]" }
    }

    set lines {}
    set failed 0
    set plan [spare_plan]
    lappend lines [format "%-8s %-22s %6s %6s" kind master plan found]
    foreach kind [lsort -unique [concat [dict keys $plan] [dict keys $counts]]] {
        set want [expr {[dict exists $plan $kind] ? [dict get $plan $kind] : 0}]
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        set master [expr {[dict exists $plan $kind] ? [spare_master_of $kind] : "-"}]
        set verdict [expr {$want == $have ? "" : "  FAIL"}]
        if {$want != $have} { set failed 1 }
        lappend lines [format "%-8s %-22s %6d %6d%s" $kind $master $want $have $verdict]
    }
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    set planned [tcl::mathop::+ {*}[dict values $plan]]
    lappend lines [format "%-8s %-22s %6d %6d" total "" $planned $total]

    # Reach: from each logic cell's centre to the nearest group's outline
    set distances [spare_distances]
    set far 0.0
    set far_name ""
    dict for {name distance} $distances {
        if {$distance > $far} {
            set far $distance
            set far_name $name
        }
    }
    lappend lines ""
    lappend lines [format "groups %d, spares %.2f%% of %d logic cells" [dict size [spare_outlines]] [expr {100.0 * $total / [dict size $distances]}] [dict size $distances]]
    set verdict [expr {$far <= $::spare_reach ? "" : "  FAIL"}]
    if {$far > $::spare_reach} { set failed 1 }
    lappend lines [format "farthest logic cell from a group %.1f um (%s), reach %.1f um%s" $far $far_name $::spare_reach $verdict]

    # Focus cells, as listed at insertion
    set listed [spare_focus_read insertion]
    if {![dict size $listed]} {
        set failed 1
        lappend lines "farthest focus unit cell from a group unknown, no list of focus cells from insertion  FAIL"
    } else {
        set far_focus 0.0
        set far_focus_name ""
        set beyond {}
        set gone 0
        dict for {name start} $listed {
            if {![dict exists $distances $name]} {
                incr gone
                continue
            }
            set distance [dict get $distances $name]
            if {$distance > $far_focus} {
                set far_focus $distance
                set far_focus_name $name
            }
            if {$distance > $::spare_focus_reach} { lappend beyond [list $name $distance] }
        }
        set verdict [expr {[llength $beyond] ? "  FAIL" : ""}]
        if {[llength $beyond]} { set failed 1 }
        lappend lines [format "farthest focus unit cell from a group %.1f um (%s), planned within %.1f um%s" \
            $far_focus $far_focus_name $::spare_focus_reach $verdict]
        lappend lines [format "focus cells %d listed at insertion, %d removed since, %d beyond %.1f um" \
            [dict size $listed] $gone [llength $beyond] $::spare_focus_reach]

        # Cells in the cones now that were not there at insertion
        set added 0
        set far_added 0.0
        set far_added_name ""
        dict for {name flag} [spare_focus_cells] {
            if {[dict exists $listed $name] || ![dict exists $distances $name]} continue
            incr added
            if {[dict get $distances $name] > $far_added} {
                set far_added [dict get $distances $name]
                set far_added_name $name
            }
        }
        lappend lines [format "focus cells added by repair %d, farthest %.1f um (%s), not held to the focus reach" $added $far_added $far_added_name]

        # Trace by stage
        set stages {insertion place cts route eco}
        set trace {}
        foreach stage $stages { dict set trace $stage [spare_focus_read $stage] }
        lappend stages finish
        dict set trace finish $distances
        set beyond_by_stage {}
        foreach stage $stages {
            set values [dict get $trace $stage]
            if {![dict size $values]} {
                lappend beyond_by_stage "$stage -"
                continue
            }
            set count 0
            dict for {name start} $listed {
                if {[dict exists $values $name] && [dict get $values $name] > $::spare_focus_reach} { incr count }
            }
            lappend beyond_by_stage "$stage $count"
        }
        lappend lines "focus cells beyond [format %.1f $::spare_focus_reach] um by stage: [join $beyond_by_stage {, }]"
        if {[llength $beyond]} {
            lappend lines "farthest focus cells, um from a group after each stage, and the stage that moved each out most:"
            lappend lines [format "  %9s %6s %6s %6s %6s %6s  %-6s %s" {*}$stages moved cell]
            foreach item [lrange [lsort -real -decreasing -index 1 $beyond] 0 9] {
                set name [lindex $item 0]
                set row {}
                set last ""
                set moved ""
                set most 0.0
                foreach stage $stages {
                    set values [dict get $trace $stage]
                    if {![dict exists $values $name]} {
                        lappend row -
                        continue
                    }
                    set distance [dict get $values $name]
                    lappend row [format %.1f $distance]
                    if {$last ne "" && $distance - $last > $most} {
                        set most [expr {$distance - $last}]
                        set moved $stage
                    }
                    set last $distance
                }
                lappend lines [format "  %9s %6s %6s %6s %6s %6s  %-6s %s" {*}$row $moved $name]
            }
        }
    }

    set file [open $::reports/spares.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    if {$failed} { error "spare cells off the plan, see $::reports/spares.txt" }
}
