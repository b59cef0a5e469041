# Worst slack through every pin of a change's cells, on one level's final layout at one corner

foreach {name value} {SLICE_BUILD build/spray_slice TOP_BUILD build/spray_top MODE func} {
    if {![info exists ::env($name)]} { set ::env($name) $value }
}

proc stop {message} {
    puts "changed path slacks: $message"
    exit 2
}

foreach name {LEVEL CORNER CELLS SLACKS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "set $name" }
}
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set cells $::env(CELLS)
set slice_build $::env(SLICE_BUILD)
if {$level ni {slice top}} { stop "LEVEL is slice or top, not $level" }
# Setup is read at the slow corner and hold at the fast one, as sign-off judges them.
if {$corner ni {slow fast}} { stop "CORNER is slow or fast, not $corner" }
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set design spray_$level
set build [expr {$level eq "top" ? $::env(TOP_BUILD) : $slice_build}]
set sdc constraints/$design.$mode.sdc
set spef $build/final_$corner.spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} { set spef $::env(SPEF) }

set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEF)]
set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)]
if {$level eq "top"} {
    lappend lefs $slice_build/views/spray_slice.lef
    lappend libraries $slice_build/views/spray_slice_$corner.lib
}
set inputs [concat $lefs $libraries $build/final.def $spef $sdc $cells]
foreach path $inputs {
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

# Changed cells
set file [open $cells]
set names [lsearch -all -inline -not [lmap line [split [read $file] \n] { string trim $line }] {}]
close $file
if {![llength $names]} { stop "$cells names no cell" }
set missing [lmap name $names { expr {[sta::find_instance $name] eq "NULL" ? $name : [continue]} }]
if {[llength $missing]} { stop "not in $build/final.def: [join $missing {, }]" }

# Parasitics of the changed nets
# Every driver on a changed cell's nets must be annotated, since a net that the SPEF lacks is timed
# as a bare wire and its slack comes out too good. Spares that drive nothing have no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no parasitic annotation report: [string range $annotation 0 200]"
}
set unannotated [lmap line [lrange [split $annotation \n] 1 end] { string trim $line }]
set bare {}
foreach name $names {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver_name [get_full_name $driver]
            if {$driver_name in $unannotated && $driver_name ni $bare} { lappend bare $driver_name }
        }
    }
}
if {[llength $bare]} { stop "no parasitics for the nets of [join $bare {, }] in $spef" }

proc ps {seconds} { expr {$seconds * 1e12} }

# Worst path through each pin
set rows {}
set pins 0
set worst {}
foreach name $names {
    set named [lmap pin [get_pins -of_objects [sta::find_instance $name]] { list [get_full_name $pin] $pin }]
    foreach pair [lsort -dictionary -index 0 $named] {
        lassign $pair pin_name pin
        incr pins
        set net [$pin net]
        set net_name [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]
        set direction [get_property $pin direction]
        if {[catch {find_timing_paths -through $pin -path_delay $side -group_path_count 1 -sort_by_slack} ends]} {
            stop "no $check report through $pin_name: $ends"
        }
        if {![llength $ends]} {
            lappend rows [list $pin_name $direction $net_name - - -]
            continue
        }
        set end [lindex $ends 0]
        set slack [ps [$end slack]]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        lappend rows [list $pin_name $direction $net_name [format %.3f $slack] $start $finish]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin_name $start $finish]
        }
    }
}
if {![llength $worst]} { stop "no $check path through any cell of $cells, so the constraints or the layout are not the change's" }
set design_worst [ps [sta::worst_slack_cmd $side]]

# Results
set file [open $::env(SLACKS_OUT) w]
puts $file "# $design $mode $corner $check slack (ps) through the pins of $cells on $build/final.def with $spef"
puts $file "# pin direction net slack startpoint endpoint, - where no path runs"
foreach row $rows { puts $file [join $row " "] }
puts $file [format "worst changed %.3f %s" [lindex $worst 0] [join [lrange $worst 1 end] " "]]
puts $file [format "worst design %.3f" $design_worst]
close $file

set timed [llength [lsearch -all -not -index 3 $rows -]]
lassign $worst slack pin_name start finish
puts [format "%s %s %s: %d pins of %d cells, %d with a %s path" $design $mode $corner $pins [llength $names] $timed $check]
puts [format "worst %s through a changed cell %.1f ps at %s, %s > %s" $check $slack $pin_name $start $finish]
puts [format "worst %s of the design %.1f ps" $check $design_worst]
puts "slacks in $::env(SLACKS_OUT)"
