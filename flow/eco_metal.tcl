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

# Change list
# Every line is checked before the database is touched, so a bad list changes nothing.
proc find_instance {block name where} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$where: no instance $name" }
    return $inst
}

proc find_pin {block name pin where} {
    set iterm [[find_instance $block $name $where] findITerm $pin]
    if {$iterm eq "NULL"} { error "$where: instance $name has no pin $pin" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "$where: $name/$pin is a supply pin" }
    return $iterm
}

set file [open $::env(ECO_LIST)]
set lines [split [read $file] \n]
close $file
set edits {}
set created {}
set tech [[ord::get_db] getTech]
set lowest_layer [lindex [split $signal_layers -] 0]
set route_signal $signal_layers
set route_clock $clock_layers
set route_options {}
# Net of each pin that the list names, as the list leaves it ("" when free)
set pins {}
set number 0
foreach line $lines {
    incr number
    set where "$::env(ECO_LIST):$number"
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set command [lindex $words 0]
    set arguments [lrange $words 1 end]
    switch -- $command {
        create_net {
            if {[llength $arguments] != 1} { error "$where: create_net takes a net name" }
            set name [lindex $arguments 0]
            if {[$block findNet $name] ne "NULL" || $name in $created} { error "$where: net $name exists" }
            lappend created $name
        }
        disconnect - connect {
            if {$command eq "connect" && [llength $arguments] != 3} { error "$where: connect takes an instance, a pin and a net" }
            if {$command eq "disconnect" && [llength $arguments] != 2} { error "$where: disconnect takes an instance and a pin" }
            lassign $arguments name pin net
            set iterm [find_pin $block $name $pin $where]
            if {![dict exists $pins $name/$pin]} {
                dict set pins $name/$pin [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            }
            set current [dict get $pins $name/$pin]
            if {$command eq "disconnect"} {
                if {$current eq ""} { error "$where: $name/$pin is not connected" }
                dict set pins $name/$pin ""
            } else {
                if {$current ne ""} { error "$where: $name/$pin is on net $current, disconnect it first" }
                if {$net ni $created} {
                    set found [$block findNet $net]
                    if {$found eq "NULL"} { error "$where: no net $net" }
                    if {[$found isSpecial]} { error "$where: $net is a supply net" }
                }
                dict set pins $name/$pin $net
            }
        }
        route_layers {
            if {[llength $arguments] != 2} { error "$where: route_layers takes the lowest and the highest layer" }
            if {[llength $route_options]} { error "$where: route_layers is given twice" }
            set levels {}
            foreach name [concat $arguments $lowest_layer $top_routing_layer] {
                set layer [$tech findLayer $name]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { error "$where: no routing layer $name" }
                lappend levels [$layer getRoutingLevel]
            }
            lassign $levels low high lowest highest
            if {$low > $high || $low < $lowest || $high > $highest} {
                error "$where: route_layers must lie within $lowest_layer to $top_routing_layer, lowest first"
            }
            lassign $arguments bottom top
            set route_signal $bottom-$top
            set route_clock $bottom-$top
            set route_options [list -bottom_routing_layer $bottom]
            # reroute_markers routes up to top_routing_layer
            set top_routing_layer $top
            continue
        }
        default { error "$where: unknown command $command" }
    }
    lappend edits [list $command {*}$arguments]
}
if {![llength $edits]} { error "$::env(ECO_LIST) holds no change" }

# Edits
set changed {}
foreach edit $edits {
    set arguments [lrange $edit 1 end]
    switch -- [lindex $edit 0] {
        create_net {
            odb::dbNet_create $block [lindex $arguments 0]
            lappend changed [lindex $arguments 0]
        }
        disconnect {
            set iterm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
            lappend changed [[$iterm getNet] getName]
            $iterm disconnect
        }
        connect {
            set iterm [[$block findInst [lindex $arguments 0]] findITerm [lindex $arguments 1]]
            $iterm connect [$block findNet [lindex $arguments 2]]
            lappend changed [lindex $arguments 2]
        }
    }
    puts "eco: $edit"
}
set changed [lsort -unique $changed]

# Held nets
# Every other net, clock nets too, becomes special with its wires as special wires, so the router
# routes around them and moves none of them.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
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

# Route
set_routing_layers -signal $route_signal -clock $route_clock
global_route -congestion_report_file $out/eco_congestion.rpt
detailed_route {*}$route_options -top_routing_layer $top_routing_layer -output_drc $out/eco_drc.rpt
reroute_markers $out/eco_drc.rpt $reroute_rounds $reroute_reach
require_clean $out/eco_drc.rpt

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
write_def $out/routed.def
