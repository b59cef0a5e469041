# Metal-only ECO of either level (FLOW_LEVEL): a change list (ECO_LIST) applied to the final DEF,
# with only the changed nets routed, into ECO_OUT

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/routing.tcl
set out $::env(ECO_OUT)

# The scratch session starts from the DEF, since the router crashes on this kind of edit in a
# database read with read_db.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
if {$level eq "top"} { read_lef $slice_lef }
read_def $build/final.def
set block [ord::get_db_block]

# Cells as {master x y orient status}
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set cells_before [cell_state $block]

source flow/eco_changes.tcl

# Held nets
# Every other net, clock nets too, becomes special with its wires as special wires, so the router
# routes around them and moves none of them.
set held 0
set clock_margins {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    if {$wire ne "NULL" && $rule ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} continue
            set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            if {$margin > 0} {
                lappend clock_margins [list $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                    [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            }
        }
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}

# Changed nets
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] nets to route, $held nets held"

# Clock spacing
# A special wire keeps only the layer's own spacing, so the wires of clock nets with a non-default
# rule are widened by the rule's extra spacing as obstructions while the changed nets are routed.
set clock_obstructions {}
foreach margin $clock_margins {
    lappend clock_obstructions [odb::dbObstruction_create $block {*}$margin]
}
puts "eco: [llength $clock_obstructions] obstructions keep the clock nets' spacing"

# Route
set_routing_layers -signal $route_signal -clock $route_clock
global_route -congestion_report_file $out/eco_congestion.rpt
detailed_route {*}$route_options -top_routing_layer $top_routing_layer -output_drc $out/eco_drc.rpt

# Markers between held wires and the clock obstructions come from the widening itself, since held
# wires may lie at the layer's own spacing from a clock wire. Only markers on a changed net count.
proc changed_markers {report changed out} {
    set file [open $report]
    set text [read $file]
    close $file
    set kept {}
    foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
        regexp {srcs:([^\n]*)} $marker -> sources
        set nets [lmap net [regexp -all -inline {net:\S+} $sources] { string range $net 4 end }]
        foreach net $nets {
            if {$net in $changed || [string map {\\ {}} $net] in $changed} {
                lappend kept "violation type:$marker"
                break
            }
        }
    }
    set file [open $out w]
    puts -nonewline $file [join $kept ""]
    close $file
    return [llength $kept]
}

for {set round 0} {$round < $reroute_rounds} {incr round} {
    if {![changed_markers $out/eco_drc.rpt $changed $out/eco_changed_drc.rpt]} break
    set markers [drc_markers $out/eco_changed_drc.rpt]
    set nets [nets_near $markers $reroute_reach]
    puts "eco: reroute round [expr {$round + 1}], [llength $markers] markers, [llength $nets] nets"
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_options -top_routing_layer $top_routing_layer -output_drc $out/eco_drc.rpt
}
changed_markers $out/eco_drc.rpt $changed $out/eco_changed_drc.rpt
require_clean $out/eco_changed_drc.rpt

# No cell may have moved, changed or gone
set cells_after [cell_state $block]
if {[dict size $cells_after] != [dict size $cells_before]} {
    error "cells before and after differ in number: [dict size $cells_before] and [dict size $cells_after]"
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        error "cell $name changed: $state"
    }
}

# Changed nets and their wiring go out for the splice
foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} { puts "eco: net $name has no wire" }
}
set file [open $out/changed_nets.txt w]
puts $file [join $changed \n]
close $file
foreach obstruction $clock_obstructions { odb::dbObstruction_destroy $obstruction }
write_def $out/routed.def
