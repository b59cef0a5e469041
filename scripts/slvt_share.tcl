# SLVT share of the logic cells in the final netlists of the slice, the top and both flat

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set slice_netlist $::env(SLICE_BUILD)/final.v
if {[info exists ::env(SLICE_NETLIST)]} { set slice_netlist $::env(SLICE_NETLIST) }
set top_netlist $::env(TOP_BUILD)/final.v
if {[info exists ::env(TOP_NETLIST)]} { set top_netlist $::env(TOP_NETLIST) }
set slices 8
set limit 25.0

# Kit cells by flavour; taps, fill and decaps are no logic and are left out.
proc count {path} {
    if {![file readable $path]} {
        puts "slvt share: no $path"
        exit 2
    }
    set file [open $path]
    set counts {L 0 R 0 SL 0}
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*(\w+)_ASAP7_75t_(L|R|SL)\s} $line -> cell flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
        dict incr counts $flavour
    }
    close $file
    if {[tcl::mathop::+ {*}[dict values $counts]] == 0} {
        puts "slvt share: no kit cells in $path"
        exit 2
    }
    return $counts
}

set slice [count $slice_netlist]
set top [count $top_netlist]
set flat [dict map {flavour number} $top { expr {$number + $slices * [dict get $slice $flavour]} }]

set failed 0
puts "slvt share"
foreach {level counts} [list slice $slice top $top flat $flat] {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    if {$share > $limit} { set failed 1 }
    puts [format "%-6s %8d cells, LVT %8d, RVT %d, SLVT %7d (%.1f%%, limit %.0f%%)" \
        $level $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
}
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
