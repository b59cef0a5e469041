# Final timing of one level in one mode at one corner, with a given SDC; optionally writes that SDC standalone

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(SDC)
set slacks_out $::env(SLACKS_OUT)
set slice_build $::env(SLICE_BUILD)
set top_build $::env(TOP_BUILD)
set design spray_$level
set build [expr {$level eq "top" ? $top_build : $slice_build}]
# The kit has one set of extraction rules, so the typical corner reads the slow corner's files.
set parasitics [dict get {slow slow fast fast typical slow} $corner]

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)]
if {$level eq "top"} {
    lappend lefs $slice_build/views/spray_slice.lef
    lappend libraries $slice_build/views/spray_slice_$corner.lib
}
set inputs [concat $lefs $libraries $build/final.def $build/final_$parasitics.spef $sdc]
foreach path $inputs {
    if {![file readable $path]} {
        puts "handoff timing: no $path"
        exit 2
    }
}

# Layout
foreach lef $lefs { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_def $build/final.def
read_spef $build/final_$parasitics.spef

# Port delays as the SDC gives them
# Every set_input_delay and set_output_delay is recorded with its evaluated arguments, in the
# order of the file, so that the standalone SDC can put a number on each line.
namespace eval handoff {
    variable calls {}
    variable references {}
}
if {[info exists ::env(STANDALONE_OUT)]} {
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::handoff::$command
        proc ::$command {args} [format {
            lappend ::handoff::calls [list %1$s $args]
            ::handoff::%1$s {*}$args
        } $command]
    }
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc ps {seconds} { expr {$seconds * 1e12} }
set setup [ps [sta::worst_slack_cmd max]]
set hold [ps [sta::worst_slack_cmd min]]

# Slacks
# The worst slacks alone would hide a changed port delay behind an inner path, so every port's
# own slack is written as well.
set file [open $slacks_out w]
puts $file [format "worst setup %.3f" $setup]
puts $file [format "worst hold %.3f" $hold]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set pin [get_ports $port]
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    puts $file [format "port %s %s %s" $port $max $min]
}
close $file
puts [format "%s %s %s with %s: setup %.3f ps, hold %.3f ps" $design $mode $corner $sdc $setup $hold]

if {![info exists ::env(STANDALONE_OUT)]} { exit 0 }

# Standalone SDC
# OpenSTA takes a reference pin's late arrival for -max and its early arrival for -min, at the
# corner of the session, on inputs and outputs alike, with no reconvergence credit. An input
# delay therefore grows by that arrival and an output delay shrinks by it.
proc arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no rising clock arrival at [get_full_name $pin]: $text"
    }
    list $early $late
}

set file [open $sdc]
set lines [split [read $file] \n]
close $file

set delay_pattern {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s}
set delay_lines [llength [lsearch -all -regexp $lines $delay_pattern]]
if {$delay_lines != [llength $::handoff::calls]} {
    puts "handoff timing: $delay_lines port delay lines in $sdc, but [llength $::handoff::calls] calls recorded"
    exit 2
}

set out {}
set call 0
foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl} $line]} continue
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|reference_pin} $line] && ![regexp {^\s*#} $line]} {
        puts "handoff timing: no rule for the line '$line'"
        exit 2
    }
    if {![regexp $delay_pattern $line -> indent direction]} {
        lappend out $line
        continue
    }

    lassign [lindex $::handoff::calls $call] command arguments
    incr call
    set clock ""
    set reference ""
    set side ""
    set words {}
    for {set k 0} {$k < [llength $arguments]} {incr k} {
        set word [lindex $arguments $k]
        switch -- $word {
            -clock { set clock [lindex $arguments [incr k]] }
            -reference_pin { set reference [lindex $arguments [incr k]] }
            -max - -min { set side $word }
            default { lappend words $word }
        }
    }
    if {$side eq "" || [llength $words] != 2} {
        puts "handoff timing: cannot read '$command $arguments'"
        exit 2
    }
    lassign $words delay objects
    set arrival 0.0
    set source "no reference pin"
    if {$reference ne ""} {
        lassign [arrivals [get_pins $reference]] early late
        set arrival [expr {$side eq "-max" ? $late : $early}]
        set source [format "%s arrival %.3f at %s" [expr {$side eq "-max" ? "late" : "early"}] $arrival [get_full_name [get_pins $reference]]]
    }
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set value [expr {$delay + $sign * $arrival}]
    set text [regsub {\{\*\}\$\w+} [string trimleft $line] "-clock $clock"]
    set text [regsub -- "$side\\s+\\S+" $text [format "%s %.3f" $side $value]]
    lappend out [format "%s# %g %s %s" $indent $delay [expr {$sign > 0 ? "plus" : "less"}] $source]
    lappend out "$indent$text"
}

set title [lindex $out 0]
if {[regexp {^#} $title]} { set out [lrange $out 1 end] }
set header [list \
    "# $design in mode $mode at the $corner corner, with no file sourced (ps, fF)" \
    "# Written by scripts/handoff_timing.tcl from $sdc, on $build/final.def" \
    "# with final_$parasitics.spef." \
    "#" \
    "# The project's SDC gives each port delay from a register's clock pin near the mean clock" \
    "# arrival. Here the arrival at that pin is folded into the number. A timer of one corner adds" \
    "# the pin's late arrival to a -max delay and its early arrival to a -min delay, with no" \
    "# reconvergence credit, so we add them to input delays and take them off output delays. The" \
    "# arrivals move with the corner, so every corner has a file of its own, and this one is exact" \
    "# at the $corner corner only. A line's comment gives the budget, the arrival and the pin." \
]
set file [open $::env(STANDALONE_OUT) w]
puts $file [join [concat $header $out] \n]
close $file
puts "standalone SDC $::env(STANDALONE_OUT)"
