# Routing helpers of both levels

# Markers the router leaves: {x1 y1 x2 y2 nets} in microns
proc drc_markers {report} {
    set markers {}
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs:} $line]} {
            set nets [regexp -all -inline {net:\S+} $line]
            set nets [lmap net $nets { string range $net 4 end }]
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list $x1 $y1 $x2 $y2 $nets]
        }
    }
    close $file
    return $markers
}

# Signal nets named at the markers, and those with a pin within reach of them
proc nets_near {markers reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach marker $markers {
        lassign [lmap value [lrange $marker 0 3] { expr {round($value * $dbu)} }] x1 y1 x2 y2
        set margin [expr {round($reach * $dbu)}]
        foreach name [lindex $marker 4] {
            foreach candidate [list $name [string map {\\ {}} $name]] {
                set net [$block findNet $candidate]
                if {$net ne "NULL" && ![$net isSpecial]} { dict set found [$net getName] $net }
            }
        }
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                lassign [$iterm getAvgXY] located x y
                if {$located && ($x < $x1 - $margin || $x > $x2 + $margin || $y < $y1 - $margin || $y > $y2 + $margin)} continue
                dict set found [$net getName] $net
            }
        }
    }
    dict values $found
}

# Knots at macro pins
# Where markers are left, the wires of the nets around them are taken out and routed again; that
# usually opens the knot.
proc reroute_markers {report rounds reach} {
    for {set round 0} {$round < $rounds} {incr round} {
        set markers [drc_markers $report]
        if {![llength $markers]} break
        set nets [nets_near $markers $reach]
        puts "Reroute round [expr {$round + 1}]: [llength $markers] markers, [llength $nets] nets"
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route -top_routing_layer $::top_routing_layer -output_drc $report
    }
}

# A layout with router markers left does not go on to the next stage
proc require_clean {report} {
    set markers [drc_markers $report]
    if {[llength $markers]} { error "[llength $markers] router markers are left, see $report" }
}
