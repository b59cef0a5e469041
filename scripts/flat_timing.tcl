# Flat timing of the top and its eight slices on extracted parasitics, in one mode at one corner (MODE, CORNER)

package require json

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set top_build $::env(TOP_BUILD)
set slice_build $::env(SLICE_BUILD)
set slice_netlist $slice_build/final.v
if {[info exists ::env(SLICE_NETLIST)]} { set slice_netlist $::env(SLICE_NETLIST) }
set reports $top_build/reports
if {[info exists ::env(REPORTS)]} { set reports $::env(REPORTS) }
set slices 8

# Speed grade (GRADE): 1ghz or 850mhz. Mode shift has one SDC for both.
set grade 850mhz
if {[info exists ::env(GRADE)]} { set grade $::env(GRADE) }
if {![dict exists {850mhz 1176.0 1ghz 1000.0} $grade]} {
    puts "flat timing: no speed grade $grade"
    exit 2
}
set period [dict get {850mhz 1176.0 1ghz 1000.0} $grade]
# The slice's constraints give the top these shares of the period before an input and after an output.
set input_share 0.7
set output_share [dict get {850mhz 0.8 1ghz 0.765} $grade]

set libraries [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
set sdc constraints/spray_top.$mode.sdc
if {$mode eq "func" && $grade eq "1ghz"} { set sdc constraints/spray_top_1ghz.func.sdc }
set inputs [list $top_build/final.v $slice_netlist $top_build/final_$corner.spef $slice_build/final_$corner.spef $sdc]
foreach path $inputs {
    if {![file readable $path]} {
        puts "flat timing: no $path"
        exit 2
    }
}

# Both levels, each slice's parasitics on its own instance
foreach library [concat $::env($libraries) $::env(MACRO_LIB)] { read_liberty $library }
read_verilog $slice_netlist
read_verilog $top_build/final.v
link_design spray_top
read_spef $top_build/final_$corner.spef
for {set k 0} {$k < $slices} {incr k} { read_spef -path u_slice$k $slice_build/final_$corner.spef }

# The top's constraints, derates included, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} { expr {$seconds * 1e12} }
set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns [ps [sta::worst_slack_cmd min]]
set hold_tns [ps [sta::total_negative_slack_cmd min]]
with_output_to_variable annotation report_parasitic_annotation
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : -1}]

report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/flat_paths_${grade}_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/flat_paths_${grade}_${mode}_$corner.txt

# Worst paths, one a side
proc checks {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format json]
    # Warnings may come ahead of the report.
    set text [string range $text [string first "\{" $text] end]
    dict get [json::json2dict $text] checks
}

proc worst_path {side} {
    set worst {}
    foreach check [checks [list -path_delay $side -group_path_count 1]] {
        set slack [ps [dict get $check slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [dict get $check startpoint] [dict get $check endpoint]]
        }
    }
    return $worst
}

# Boundary paths
# For the worst setup path into and out of each slice we take the point where it crosses the slice
# edge: the first pin inside the slice on the way in, the last on the way out. Its arrival less
# the mean clock arrival at the registers is the time that the top (inbound) or the slice
# (outbound) used of the period.
proc mean_register_latency {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]}]
        incr count 2
    }
    expr {$sum / $count}
}

proc boundary_path {pins slice inbound} {
    set checks [checks [list -path_delay max -through $pins -group_path_count 1]]
    if {![llength $checks]} { return {} }
    set check [lindex $checks 0]
    set crossing ""
    foreach point [dict get $check source_path] {
        if {![string match "$slice/*" [dict get $point pin]]} continue
        set crossing $point
        if {$inbound} break
    }
    if {$crossing eq ""} { return {} }
    list [ps [dict get $check slack]] [dict get $check startpoint] [dict get $check endpoint] \
        [dict get $crossing pin] [ps [dict get $crossing arrival]]
}

set boundary {}
if {$mode eq "func"} {
    set mean [mean_register_latency]
    set lines [list [format "mean clk arrival at the registers %.1f ps" $mean]]
    lappend lines [format "%-9s %-4s %8s %8s %6s %6s  %s" slice way slack used share budget "crossing, start > end"]
    set worst_in 0.0
    set worst_out 0.0
    for {set k 0} {$k < $slices} {incr k} {
        set slice u_slice$k
        set ports [get_pins $slice/* -filter "direction == input"]
        set ports [lsearch -all -inline -not -regexp [lmap pin $ports { get_full_name $pin }] {/(clk|scan_en|scan_in\[\d+\])$}]
        set outputs [get_pins $slice/* -filter "direction == output"]
        set outputs [lsearch -all -inline -not -regexp [lmap pin $outputs { get_full_name $pin }] {/scan_out\[\d+\]$}]
        foreach {way pins inbound} [list in $ports 1 out $outputs 0] {
            set found [boundary_path [get_pins $pins] $slice $inbound]
            if {![llength $found]} {
                lappend lines [format "%-9s %-4s no path" $slice $way]
                continue
            }
            lassign $found slack start end crossing arrival
            set used [expr {$arrival - $mean}]
            set budget [expr {100 * ($inbound ? $input_share : 1 - $output_share)}]
            if {$inbound} {
                set worst_in [expr {max($worst_in, $used)}]
            } else {
                set worst_out [expr {max($worst_out, $used)}]
            }
            lappend lines [format "%-9s %-4s %8.1f %8.1f %5.1f%% %5.1f%%  %s, %s > %s" $slice $way $slack $used \
                [expr {100 * $used / $period}] $budget $crossing $start $end]
        }
    }
    lappend lines [format "top before the slice inputs at most %.1f ps (%.1f%%, budget %.1f%%)" \
        $worst_in [expr {100 * $worst_in / $period}] [expr {100 * $input_share}]]
    lappend lines [format "slice before its outputs at most %.1f ps (%.1f%%, budget %.1f%%)" \
        $worst_out [expr {100 * $worst_out / $period}] [expr {100 * (1 - $output_share)}]]
    set boundary $lines
}

# Results
set failed [expr {$setup_wns < 0 || $hold_wns < 0}]
puts "flat timing $grade $mode $corner"
puts [format "setup wns %8.1f ps  tns %10.1f ps" $setup_wns $setup_tns]
puts [format "hold  wns %8.1f ps  tns %10.1f ps" $hold_wns $hold_tns]
# The JSON report holds four digits, so the slack printed is the timer's own worst slack.
foreach side {max min} name {setup hold} slack [list $setup_wns $hold_wns] {
    lassign [worst_path $side] rounded start end
    puts [format "worst %-5s path %8.1f ps  %s > %s" $name $slack $start $end]
}
puts "drivers without parasitics $unannotated (unloaded adder outputs among them)"
foreach line $boundary { puts $line }
puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
