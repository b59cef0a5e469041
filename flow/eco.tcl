# Post-route ECO of either level (FLOW_LEVEL): repair on extracted wires in both modes at both corners

set level $::env(FLOW_LEVEL)
source flow/$level/settings.tcl
source flow/$level/load.tcl
source flow/$level/reports.tcl
source flow/routing.tcl
source flow/spares.tcl
source flow/path_classes.tcl

foreach {name variable} {ECO_SETUP_MARGIN eco_setup_margin ECO_HOLD_MARGIN eco_hold_margin} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}

read_db $build/route.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# Parasitics of the routed wires
# The kit has one set of extraction rules, so both corners read the same file.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $build/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_before.spef
}
read_spef -name routed $build/eco_before.spef

# Modes
# Mode func keeps the corners' scenes. Mode shift gets scenes of its own, so that every repair
# below sees both modes at both corners. The first named mode takes over the corners' scenes.
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set slow_libs [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)]
set fast_libs [concat $::env(FAST_LIBS) $::env(MACRO_LIB)]
if {$level eq "top"} {
    lappend slow_libs [dict get $slice_libs slow]
    lappend fast_libs [dict get $slice_libs fast]
}
define_scene shift_slow -mode shift -liberty $slow_libs -spef routed
define_scene shift_fast -mode shift -liberty $fast_libs -spef routed
foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

set_dont_use $dont_use
unset_dont_use [get_lib_cells $hold_cells]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# Cells as {master x y orient}, in microns, and nets as their sorted pins, fill and taps left out
proc layout_state {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
        set location [lmap value [$inst getLocation] { format %.3f [expr {double($value) / $dbu}] }]
        dict set cells [$inst getName] [list $master {*}$location [$inst getOrient]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        dict set nets [$net getName] [concat $pins [lsort [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    list $cells $nets
}

# Worst setup and hold slack of each scene, and the limits that fail
proc worst_slack {scene delay} {
    with_output_to_variable text { report_checks -scenes $scene -path_delay $delay -format end -group_path_count 1 }
    set slacks [lmap {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} { error "no $delay paths in scene $scene" }
    tcl::mathfunc::min {*}$slacks
}

proc eco_figures {label} {
    set lines {}
    foreach {scene name} {slow "func slow" fast "func fast" shift_slow "shift slow" shift_fast "shift fast"} {
        lappend lines [format "%-7s %-10s setup %7.1f ps  hold %7.1f ps" $label $name \
            [worst_slack $scene max] [worst_slack $scene min]]
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    lappend lines [format "%-7s limits     %d violations of slew, capacitance and fanout" $label \
        [regexp -all {VIOLATED} $text]]
    join $lines \n
}

set before [eco_figures before]
puts $before
lassign [layout_state] cells_before nets_before

# Repair
# Setup and limits first, then hold at the margins of the ECO, every scene at once.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
if {![info exists hold_repair_options]} { set hold_repair_options {} }
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_repair_options
detailed_placement
check_placement

# Changes, cell by cell and net by net
lassign [layout_state] cells_after nets_after
set changes {}
set touched {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changes "cell added    $name [lindex $state 0] at [lrange $state 1 2]"
        lappend touched $name
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend changes "cell resized  $name [lindex $old 0] -> [lindex $state 0]"
        lappend touched $name
    }
    if {[lrange $old 1 3] ne [lrange $state 1 3]} {
        lappend changes "cell moved    $name [lrange $old 1 2] -> [lrange $state 1 2]"
        lappend touched $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { lappend changes "cell removed  $name [lindex $state 0]" }
}
set rewired {}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name]} {
        lappend changes "net added     $name: [join $pins { }]"
        lappend rewired $name
    } elseif {[dict get $nets_before $name] ne $pins} {
        lappend changes "net changed   $name: [join $pins { }]"
        lappend rewired $name
    }
}
dict for {name pins} $nets_before {
    if {![dict exists $nets_after $name]} { lappend changes "net removed   $name" }
}

# Route what changed
# Nets whose pins changed or moved lose their wires, and the router takes them anew.
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend rewired [$net getName] }
    }
}
set rewired [lsort -unique $rewired]
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[llength $changes]} {
    detailed_route -top_routing_layer $top_routing_layer -output_drc $reports/eco_drc.rpt
    reroute_markers $reports/eco_drc.rpt $reroute_rounds $reroute_reach
    require_clean $reports/eco_drc.rpt
}

# Fill
filler_placement $fill_cells
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {[llength $changes]} {
    set summary "[llength $changes] changes, [llength $rewired] nets routed again"
} else {
    set summary "no changes: every scene meets the ECO's margins and limits on the extracted wires"
}
puts $summary
puts [join $changes \n]
set file [open $reports/eco_changes.txt w]
puts $file $summary
puts $file [join $changes \n]
close $file

# The database goes out before extraction, which drops the router's patches.
spares_check eco
write_db $build/eco.odb
write_def $build/eco.def
if {$level eq "top"} { report_hold_cells eco }

# Figures after the ECO
extract_parasitics
write_spef $build/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
}
read_spef -name routed $build/eco.spef
set after [eco_figures after]
set_mode func
report_path_classes $reports/eco_classes.txt $path_classes slow
puts $after
set file [open $reports/eco_figures.txt w]
puts $file $before
puts $file $after
close $file
