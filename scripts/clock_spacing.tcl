# Clearance between the changed nets of a metal-only change and the clock wires, per metal layer

set reach_um 2.0

proc stop {message} {
    puts "clock spacing: $message"
    exit 2
}

foreach name {DEF NETS TECH_LEF CELL_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "set $name" }
}

# Libraries and layout
set lefs [list $::env(TECH_LEF) {*}$::env(CELL_LEFS)]
foreach name {MACRO_LEF SLICE_LEF} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { lappend lefs $::env($name) }
}
foreach path [concat $lefs $::env(DEF) $::env(NETS)] {
    if {![file readable $path]} { stop "no $path" }
}
foreach lef $lefs {
    if {[catch {read_lef $lef} error]} { stop "$lef: $error" }
}
if {[catch {read_def $::env(DEF)} error]} { stop "$::env(DEF): $error" }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} { stop "$::env(DEF) gave no nets" }
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(NETS)]
set changed {}
foreach line [split [read $file] \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { stop "changed net $name is not in $::env(DEF)" }
    lappend changed $name
}
close $file
if {![llength $changed]} { stop "$::env(NETS) names no net" }

# Metal boxes of a net's wiring as {layer xlo ylo xhi yhi ruled}, via enclosures included, where
# ruled is 0 on TAPER paths: DEF gives those the default width and spacing whatever the net's rule.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc net_boxes {net} {
    global paths path step decoder
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }

    # Segments and vias
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {![$shape isVia]} {
                lappend boxes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $ruled]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $ruled]
            }
        }
    }

    # Patches
    # The path iterator skips RECT patches and the decoder's getRect is not callable from Tcl, so the
    # decoder gives each patch's layer and point, and the wire's opcodes (RECT is 14 in the low five
    # bits, its four offsets in that entry and the next three) give the offsets, patch by patch.
    set anchors {}
    set point {}
    set ruled 0
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set point {}
            set ruled 0
        } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
            set ruled 1
        } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
            if {![llength $point]} { stop "a RECT patch of [$net getName] has no point" }
            lappend anchors [list [[$decoder getLayer] getName] {*}$point $ruled]
        }
    }
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) != 14} continue
        set offset {}
        for {set operand $index} {$operand < $index + 4} {incr operand} {
            lappend offset [$wire getData $operand]
        }
        lappend offsets $offset
    }
    if {[llength $anchors] != [llength $offsets]} {
        stop "[$net getName]: [llength $anchors] RECT patches decoded, [llength $offsets] in the wire"
    }
    foreach anchor $anchors offset $offsets {
        lassign $anchor layer_name x y ruled
        lassign $offset dx1 dy1 dx2 dy2
        lappend boxes [list $layer_name [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
            [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}] $ruled]
    }
    return $boxes
}

# Clock nets
# Nets of sig type CLOCK and nets with a non-default rule; a changed net is never its own neighbour.
set clock_boxes {}
set rules {}
set by_type 0
set by_rule 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || $name in $changed} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set rule [$net getNonDefaultRule]
    if {!$clock && $rule eq "NULL"} continue
    incr by_type $clock
    if {$rule ne "NULL"} {
        incr by_rule
        dict set rules $name $rule
    }
    foreach box [net_boxes $net] {
        dict lappend clock_boxes [lindex $box 0] [list $name {*}[lrange $box 1 end]]
    }
}
if {![dict size $clock_boxes]} { stop "no clock wires in $::env(DEF)" }

set changed_boxes {}
set bare {}
foreach name $changed {
    set boxes [net_boxes [$block findNet $name]]
    if {![llength $boxes]} { lappend bare $name }
    foreach box $boxes {
        dict lappend changed_boxes [lindex $box 0] [list $name {*}[lrange $box 1 end]]
    }
}
if {![dict size $changed_boxes]} { stop "the changed nets have no wires" }

# Square of the edge to edge distance, in database units
proc gap_squared {a b} {
    lassign $a - axlo aylo axhi ayhi
    lassign $b - bxlo bylo bxhi byhi
    set dx [expr {max(0, $bxlo - $axhi, $axlo - $bxhi)}]
    set dy [expr {max(0, $bylo - $ayhi, $aylo - $byhi)}]
    return [expr {$dx * $dx + $dy * $dy}]
}

# Nearest clock wire of each layer, and the tightest one under a rule
set tech [ord::get_db_tech]
set rows {}
foreach layer_name [dict keys $changed_boxes] {
    set layer [$tech findLayer $layer_name]
    # A rule spacing beyond the listing reach widens the search, so that its check stays whole.
    set reach [expr {round($reach_um * $dbu)}]
    foreach rule [lsort -unique [dict values $rules]] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} { set reach [expr {max($reach, [$layer_rule getSpacing])}] }
    }
    set nearest {}
    set tightest {}
    set clocks [expr {[dict exists $clock_boxes $layer_name] ? [dict get $clock_boxes $layer_name] : {}}]
    foreach ours [dict get $changed_boxes $layer_name] {
        lassign $ours net_name xlo ylo xhi yhi
        foreach theirs $clocks {
            lassign $theirs clock_name cxlo cylo cxhi cyhi ruled
            if {$cxlo - $xhi > $reach || $xlo - $cxhi > $reach} continue
            if {$cylo - $yhi > $reach || $ylo - $cyhi > $reach} continue
            set distance_squared [gap_squared $ours $theirs]
            if {$distance_squared > $reach * $reach} continue
            set ruled [expr {$ruled && [dict exists $rules $clock_name]}]
            set found [list $distance_squared $clock_name $net_name $ruled]
            if {![llength $nearest] || $distance_squared < [lindex $nearest 0]} { set nearest $found }
            if {!$ruled} continue
            set rule [dict get $rules $clock_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                stop "rule [$rule getName] of $clock_name has no spacing on $layer_name"
            }
            set spacing [$layer_rule getSpacing]
            set margin [expr {sqrt($distance_squared) - $spacing}]
            if {![llength $tightest] || $margin < [lindex $tightest 4]} {
                set tightest [list {*}$found $margin $spacing [$rule getName]]
            }
        }
    }
    lappend rows [list [$layer getRoutingLevel] $layer_name $nearest $tightest]
}

# Report
proc row {layer_name kind found} {
    global dbu
    lassign $found distance_squared clock_name net_name - - spacing rule_name
    set distance [format %.3f [expr {sqrt($distance_squared) / $dbu}]]
    if {$rule_name eq ""} {
        puts [format "%-6s %-8s %11s  %-28s %-24s %-10s %10s  %s" $layer_name $kind $distance $clock_name \
            $net_name - - -]
        return 0
    }
    set below [expr {$distance_squared < $spacing * $spacing}]
    puts [format "%-6s %-8s %11s  %-28s %-24s %-10s %10.3f  %s" $layer_name $kind $distance $clock_name \
        $net_name $rule_name [expr {double($spacing) / $dbu}] [expr {$below ? "FAIL" : "ok"}]]
    return $below
}

puts [format "clock nets: %d of sig type CLOCK, %d with a non-default rule %s" $by_type $by_rule \
    "(TAPER wires under the default rule)"]
puts [format "changed nets: %d, wires on %s" [llength $changed] [join [lsort [dict keys $changed_boxes]]]]
if {[llength $bare]} { puts "changed nets without wires: [join $bare]" }
puts ""
puts [format "%-6s %-8s %11s  %-28s %-24s %-10s %10s  %s" layer wire distance_um clock_net changed_net \
    rule spacing_um result]
set failed 0
foreach row [lsort -integer -index 0 $rows] {
    lassign $row - layer_name nearest tightest
    if {![llength $nearest]} {
        puts [format "%-6s %-8s %11s  %s" $layer_name any - "no clock wire within $reach_um um"]
        continue
    }
    if {[lindex $nearest 3] && [llength $tightest] && [lindex $tightest 0] == [lindex $nearest 0]} {
        set failed [expr {[row $layer_name nearest $tightest] || $failed}]
        continue
    }
    row $layer_name nearest $nearest
    if {[llength $tightest]} {
        set failed [expr {[row $layer_name ruled $tightest] || $failed}]
    } else {
        puts [format "%-6s %-8s %11s  %s" $layer_name ruled - "no ruled clock wire within $reach_um um"]
    }
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
