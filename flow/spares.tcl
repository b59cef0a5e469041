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

# Row area in bins of bin um, as a dict from {i j} to 1 where a cell of a focus unit lies in the
# bin and 0 elsewhere. Bins under blocks and hard blockages are left out.
proc spare_bins {bin} {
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
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::spare_focus {
            if {![string match $pattern $name]} continue
            set box [$inst getBBox]
            set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $step}] [expr {([$box yMin] + [$box yMax]) / 2 / $step}]]
            if {[dict exists $bins $key]} { dict set bins $key 1 }
            break
        }
    }
    return $bins
}

# Bin steps within reach bins of a centre, each with 1 where it is also within half the reach
proc spare_disc {reach} {
    set steps {}
    set span [expr {int(floor($reach))}]
    for {set i -$span} {$i <= $span} {incr i} {
        for {set j -$span} {$j <= $span} {incr j} {
            set distance [expr {hypot($i, $j)}]
            if {$distance <= $reach} { lappend steps $i $j [expr {$distance <= $reach / 2.0}] }
        }
    }
    return $steps
}

# Greedy cover: the bin that reaches the most uncovered bins is the next centre, until every bin
# is within reach (in bins) of a centre, a focus bin within half of it. Gains change only near
# the last centre, so only those are counted again. Stops early past limit centres.
proc spare_cover {bins reach limit} {
    set disc [spare_disc $reach]
    set open $bins
    set chosen {}
    set gains {}
    set stale [dict keys $bins]
    while {[dict size $open] && [llength $chosen] <= $limit} {
        foreach key $stale {
            lassign $key i j
            set gain 0
            foreach {di dj near} $disc {
                set other [list [expr {$i + $di}] [expr {$j + $dj}]]
                if {[dict exists $open $other] && ($near || ![dict get $open $other])} { incr gain }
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
        foreach {di dj near} $disc {
            set other [list [expr {$bi + $di}] [expr {$bj + $dj}]]
            if {[dict exists $open $other] && ($near || ![dict get $open $other])} { dict unset open $other }
        }
        set stale {}
        dict for {key gain} $gains {
            lassign $key i j
            if {abs($i - $bi) <= 2 * $reach && abs($j - $bj) <= 2 * $reach} { lappend stale $key }
        }
    }
    return $chosen
}

# Further centres, each at the bin farthest from those chosen, a focus bin counting twice as far
proc spare_fill {bins chosen total} {
    set keys [dict keys $bins]
    set distances {}
    foreach key $keys {
        lassign $key i j
        set nearest Inf
        foreach centre $chosen { set nearest [expr {min($nearest, hypot($i - [lindex $centre 0], $j - [lindex $centre 1]))}] }
        lappend distances [expr {[dict get $bins $key] ? 2 * $nearest : $nearest}]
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
            set distance [expr {hypot($i - $bi, $j - $bj) * ([dict get $bins $key] ? 2 : 1)}]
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

# Groups after the first global placement
# The targets cover the whole row area, so that cells that placement and repair move later stay
# within reach, and the bins that hold the focus units' cells within half of it. Groups left over
# go where the rows are farthest from one. Each group then takes the nearest free run of sites;
# its cells are tied low, placed LOCKED and set dont_touch.
proc spares_insert {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The smallest reach, in steps of a bin, whose cover takes no more groups than planned
    set bins [spare_bins $::spare_bin]
    set low 1
    set high [expr {int(ceil(($::spare_reach - $::spare_margin) / $::spare_bin))}]
    if {[llength [spare_cover $bins $high $::spare_groups]] > $::spare_groups} {
        error "$::spare_groups spare groups cannot reach the rows within [expr {$high * $::spare_bin}] um"
    }
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[llength [spare_cover $bins $middle $::spare_groups]] > $::spare_groups} { set low $middle } else { set high $middle }
    }
    set chosen [spare_cover $bins $high $::spare_groups]
    set covering [llength $chosen]
    set reach [expr {$high * $::spare_bin}]
    set chosen [spare_fill $bins $chosen $::spare_groups]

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
    format "%d cells in %d groups, %d of them reaching every row within %.1f um (focus units %.1f um), moved up to %.1f um to legal rows" \
        $total $::spare_groups $covering $reach [expr {$reach / 2}] $shift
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
# tie on its group's net and no output on another net. Any change stops the stage.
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
}

# The finish report: spares by kind against the plan, and the reach of the groups. A kind off
# the plan, or a logic cell beyond spare_reach, fails the stage. The focus units' reach is a
# planning aim and is only reported.
proc spares_report {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts {}
    set groups {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        if {![regexp {^spare_g(\d+)_([a-z0-9]+)} [$inst getName] -> group kind]} {
            dict incr counts "unknown"
            continue
        }
        dict incr counts $kind
        if {[spare_master_of $kind] ne [[$inst getMaster] getName]} { dict incr counts "$kind as [[$inst getMaster] getName]" }
        set box [$inst getBBox]
        set group [scan $group %d]
        if {[dict exists $groups $group]} {
            lassign [dict get $groups $group] x1 y1 x2 y2
            dict set groups $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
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
    set cells 0
    set far 0.0
    set far_focus 0.0
    set far_name ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest Inf
        dict for {group outline} $groups {
            lassign $outline x1 y1 x2 y2
            set dx [expr {max($x1 - $x, 0, $x - $x2)}]
            set dy [expr {max($y1 - $y, 0, $y - $y2)}]
            set nearest [expr {min($nearest, hypot($dx, $dy))}]
        }
        set nearest [expr {$nearest / $dbu}]
        if {$nearest > $far} {
            set far $nearest
            set far_name [$inst getName]
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $::spare_focus {
            if {[string match $pattern $name]} {
                set far_focus [expr {max($far_focus, $nearest)}]
                break
            }
        }
    }
    lappend lines ""
    lappend lines [format "groups %d, spares %.2f%% of %d logic cells" [dict size $groups] [expr {100.0 * $total / $cells}] $cells]
    set verdict [expr {$far <= $::spare_reach ? "" : "  FAIL"}]
    if {$far > $::spare_reach} { set failed 1 }
    lappend lines [format "farthest logic cell from a group %.1f um (%s), reach %.1f um%s" $far $far_name $::spare_reach $verdict]
    lappend lines [format "farthest focus unit cell from a group %.1f um, planned within %.1f um" $far_focus $::spare_focus_reach]

    set file [open $::reports/spares.txt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
    if {$failed} { error "spare cells off the plan, see $::reports/spares.txt" }
}
