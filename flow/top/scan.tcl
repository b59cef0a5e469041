# Top scan chains by odb: each slice chain runs on through top flops before its scan_out port

# Port or pin that clocks a register, through clock gates and buffers
proc scan_clock_root {inst} {
    set iterm [$inst findITerm CLK]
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
            set name [[$input getMTerm] getName]
            if {[string match ICG* [[$cell getMaster] getName]]} {
                if {$name eq "CLK"} { set iterm $input }
            } elseif {$iterm eq ""} {
                set iterm $input
            }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc scan_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate that drives a flop's clock pin, or "" for a flop on the clock net itself
proc scan_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Nearest flop next, from a start point
# A chain that enters the flops of a clock gate takes all of them before it leaves. The rows of a
# merge FIFO stand interleaved bit by bit, and a chain that hopped from row to row would cross
# from gate to gate at every flop, which the tree leaves up to its skew apart, and take a hold
# buffer at each hop.
proc scan_order {flops start} {
    set points {}
    foreach inst $flops { lappend points [list $inst {*}[scan_centre [$inst getBBox]] [scan_gate $inst]] }
    lassign $start x y
    set gate ""
    set order {}
    while {[llength $points]} {
        set best 0
        set distance 1e18
        set index 0
        foreach point $points {
            set here [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$gate ne "" && [lindex $point 3] ne $gate} { set here [expr {$here + 1e15}] }
            if {$here < $distance} {
                set distance $here
                set best $index
            }
            incr index
        }
        lassign [lindex $points $best] inst x y gate
        lappend order $inst
        set points [lreplace $points $best $best]
    }

    # A synchroniser's first stage may sit inside a chain, never end it.
    set tail [lindex $order end]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$tail getName]]} {
            set order [lreplace $order end-1 end $tail [lindex $order end-1]]
            break
        }
    }
    return $order
}

# Chain the flops from a net to a port; the port's old net goes if nothing else is on it.
proc scan_chain {source order port} {
    set block [ord::get_db_block]
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $source
        }
    }
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL"} {
        set left [$old getITerms]
        if {[llength $left] == 1 && [string match TIE* [[[[lindex $left 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $left 0] getInst]
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $port connect $source
    return [llength $order]
}

# The clk flops are split by x into one part for each slice chain, in column order, so that each
# chain picks up the flops around its own column; the reg_clk flops make the last chain. Spare
# flops stay out of every chain.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set core {}
    set register {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        switch [scan_clock_root $inst] {
            clk { lappend core [list [lindex [scan_centre [$inst getBBox]] 0] [$inst getName] $inst] }
            reg_clk { lappend register $inst }
            default { error "scan flop [$inst getName] has no clock port" }
        }
    }
    set core [lmap item [lsort -integer -index 0 [lsort -index 1 $core]] { lindex $item 2 }]
    set chains [expr {2 * 2 * $::columns}]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set slice [$block findInst [format $::slice_name [expr {$chain / 2}]]]
        set pin [$slice findITerm "$::scan_out\[[expr {$chain % 2}]\]"]
        set source [$pin getNet]
        if {$source eq "NULL"} { error "[$slice getName] has no net on its scan output" }
        # That net was the port's and still has its name, which a netlist written later would
        # join to the port again.
        $source rename "scan_slice_$chain"
        set first [expr {$chain * [llength $core] / $chains}]
        set last [expr {($chain + 1) * [llength $core] / $chains - 1}]
        set order [scan_order [lrange $core $first $last] [scan_centre [$pin getBBox]]]
        set port [$block findBTerm "$::scan_out\[$chain\]"]
        # The port's net also holds the slice pin until now: free the port first.
        $port disconnect
        lappend lengths [scan_chain $source $order $port]
    }

    set port [$block findBTerm "$::scan_in\[$::register_chain\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "$::scan_in\[$::register_chain\]"]
        $port connect $source
    }
    set order [scan_order $register [scan_centre [$port getBBox]]]
    lappend lengths [scan_chain $source $order [$block findBTerm "$::scan_out\[$::register_chain\]"]]
    return $lengths
}
