# Change list of a metal-only ECO (ECO_LIST), checked against the loaded block and then applied.
# Sets edits, changed (the nets that the list creates, connects or disconnects), route_signal,
# route_clock, route_options and top_routing_layer.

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
        disconnect - connect {
            # Spare cells and their tie nets are dont_touch in the database, so that no repair takes
            # them. The flags are lifted for the edit and set again after it.
            set inst [$block findInst [lindex $arguments 0]]
            set iterm [$inst findITerm [lindex $arguments 1]]
            set net [expr {[lindex $edit 0] eq "disconnect" ? [$iterm getNet] : [$block findNet [lindex $arguments 2]]}]
            set flags [list [$inst isDoNotTouch] [$net isDoNotTouch]]
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            if {[lindex $edit 0] eq "disconnect"} {
                $iterm disconnect
            } else {
                $iterm connect $net
            }
            lappend changed [$net getName]
            $inst setDoNotTouch [lindex $flags 0]
            $net setDoNotTouch [lindex $flags 1]
        }
    }
    puts "eco: $edit"
}
set changed [lsort -unique $changed]
