# Scan insertion by odb: flops swapped for scan flops, then chains stitched by location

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
# pins on the south edge.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round(5.0 * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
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
