# Flat clk insertion and skew at one corner (CORNER): the port to every flop and register-file clock pin of both levels

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set corner $::env(CORNER)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set slice_netlist $slice_build/final.v
if {[info exists ::env(SLICE_NETLIST)]} { set slice_netlist $::env(SLICE_NETLIST) }
set slices 8
set insertion_limit 595.0
set skew_limit 100.0

# ASAP7 has one set of extraction rules, so the typical corner reads the slow corner's files.
set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
set parasitics [dict get {slow slow fast fast typical slow} $corner]
set inputs [list $top_build/final.v $slice_netlist $top_build/final_$parasitics.spef $slice_build/final_$parasitics.spef]
foreach path $inputs {
    if {![file readable $path]} {
        puts "clock insertion: no $path"
        exit 2
    }
}

foreach library [concat $::env($libraries) $::env(MACRO_LIB)] { read_liberty $library }
read_verilog $slice_netlist
read_verilog $top_build/final.v
link_design spray_top
read_spef $top_build/final_$parasitics.spef
for {set k 0} {$k < $slices} {incr k} { read_spef -path u_slice$k $slice_build/final_$parasitics.spef }

# The clock and the derates of mode func
# Its port budgets don't bear on the tree, and working them out over every register of both
# levels would take most of the run.
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Sinks by level and kind
# Clock gates are no sinks: their flops are counted behind them.
set groups {top_flops slice_flops macros}
foreach group $groups { set sinks($group) {} }
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [[[$pin instance] cell] name]
    if {[string match ICG* $cell] || [string match fakeregfile* $cell]} continue
    if {[string match u_slice*/* [get_full_name $pin]]} {
        lappend sinks(slice_flops) $pin
    } else {
        lappend sinks(top_flops) $pin
    }
}
set macros [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
foreach macro $macros {
    foreach name {rclk wclk} { lappend sinks(macros) [get_pins [get_full_name $macro]/$name] }
}

# Arrivals of the rising edge
# Insertion is the latest arrival and skew the spread of the latest arrivals, both on the late
# side of the 5% derates, so that early against late derating doesn't count as skew.
set latest -1e9
set earliest 1e9
set lines {}
foreach group $groups {
    set low 1e9
    set high -1e9
    set high_pin ""
    set low_pin ""
    foreach pin $sinks($group) {
        set late [get_property $pin arrival_max_rise]
        if {$late > $high} {
            set high $late
            set high_pin [get_full_name $pin]
        }
        if {$late < $low} {
            set low $late
            set low_pin [get_full_name $pin]
        }
    }
    if {![llength $sinks($group)]} {
        puts "clock insertion: no $group clocked by clk"
        exit 2
    }
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
    lappend lines [format "%-12s %6d pins  %7.1f to %7.1f ps  (%s, %s)" $group [llength $sinks($group)] $low $high $low_pin $high_pin]
}

# Trunk at the slice pins, read at the first cells inside
set trunk -1e9
for {set k 0} {$k < $slices} {incr k} {
    foreach pin [get_pins -of_objects [get_nets u_slice$k/clk] -filter "direction == input"] {
        set trunk [expr {max($trunk, [get_property $pin arrival_max_rise])}]
    }
}

set skew [expr {$latest - $earliest}]
set failed [expr {$latest > $insertion_limit || $skew > $skew_limit}]
puts "clock insertion $corner"
foreach line $lines { puts $line }
puts [format "register files %d" [llength $macros]]
puts [format "trunk to the slice clock pins at most %.1f ps" $trunk]
puts [format "insertion %.1f ps (limit %.0f)" $latest $insertion_limit]
puts [format "skew %.1f ps (limit %.0f)" $skew $skew_limit]
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
