# Worst setup path of one level's final layout at the slow corner, as points on the layout

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}

proc stop {message} {
    puts "worst path points: $message"
    exit 2
}

foreach name {LEVEL SDC POINTS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "set $name" }
}
set level $::env(LEVEL)
set sdc $::env(SDC)
set slice_build $::env(SLICE_BUILD)
if {$level ni {slice top}} { stop "LEVEL is slice or top, not $level" }
set design spray_$level
set build [expr {$level eq "top" ? $::env(TOP_BUILD) : $slice_build}]
set spef $build/final_slow.spef

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
set libraries [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)]
if {$level eq "top"} {
    lappend lefs $slice_build/views/spray_slice.lef
    lappend libraries $slice_build/views/spray_slice_slow.lib
}
foreach path [concat $lefs $libraries $build/final.def $spef $sdc] {
    if {![file readable $path]} { stop "no $path" }
}

# Layout
foreach lef $lefs { read_lef $lef }
foreach library $libraries { read_liberty $library }
read_def $build/final.def
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Worst setup path
# There is one path for each path group, and the sort puts the worst first.
set ends [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {![llength $ends]} { stop "no setup path in $design with $sdc" }
set end [lindex $ends 0]
set slack [expr {[$end slack] * 1e12}]
set start_pin [get_property $end startpoint]
set start [get_full_name $start_pin]
set finish [get_full_name [get_property $end endpoint]]

# Points on the layout
# A standard cell is placed at its centre, once for its input and output pins together. A block
# (a slice at the top, the register file in the slice) is far larger than a cell, and each of its
# pins is placed where the pin lies, which is where the path crosses the block's edge.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {box} {
    global micron
    if {[$box xMin] > [$box xMax] || [$box yMin] > [$box yMax]} { return {} }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    list $x $y
}

set points {}
set started 0
set previous ""
foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin eq $start_pin} { set started 1 }
    if {!$started} continue

    set pin_name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$block findBTerm $pin_name]
        if {$bterm eq "NULL"} { stop "port $pin_name is not in $build/final.def" }
        set name $pin_name
        set location [centre [$bterm getBBox]]
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} { stop "pin $pin_name is not in $build/final.def" }
        set instance [$iterm getInst]
        if {[[$instance getMaster] isBlock]} {
            set name $pin_name
            set location [centre [$iterm getBBox]]
        } else {
            set name [get_full_name [$pin instance]]
            if {$name eq $previous} continue
            set location [centre [$instance getBBox]]
        }
    }
    if {![llength $location]} { stop "$pin_name has no shape in $build/final.def" }
    lappend points [concat $location [list $name]]
    set previous $name
}
if {![llength $points]} { stop "the path from $start to $finish has no point on the layout" }

# Results
set file [open $::env(POINTS_OUT) w]
puts $file [format "slack %.3f start %s end %s" $slack $start $finish]
foreach point $points {
    lassign $point x y name
    puts $file [format "%.3f %.3f %s" $x $y $name]
}
close $file

puts [format "%s slow setup slack %.1f ps with %s" $design $slack $sdc]
puts "from $start to $finish, [llength $points] points in $::env(POINTS_OUT)"
