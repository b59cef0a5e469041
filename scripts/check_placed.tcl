# Placed design against the constraints of each mode, the macro and placement rules and its supplies

set def $::env(CHECK_DEF)
set sdcs $::env(CHECK_SDCS)
foreach file [concat $def $sdcs] {
    if {![file readable $file]} {
        puts "FAIL  missing input      $file"
        exit 2
    }
}

set passed 0
set failed 0
proc report {ok name detail {examples {}}} {
    if {$ok} {
        incr ::passed
        puts [format "ok    %-16s %s" $name $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-16s %s" $name $detail]
        foreach example [lrange $examples 0 9] { puts [format "      %-16s %s" "" $example] }
        if {[llength $examples] > 10} { puts [format "      %-16s and %d more" "" [expr {[llength $examples] - 10}]] }
    }
}

# The kit's sequential libraries carry timing groups on output pins, which the reader warns of at every cell.
suppress_message STA 1212
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
set core [$block getCoreArea]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set row_x [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]]
set row_y [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
set loose {}
set outside {}
set off_grid {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend loose "$name [$inst getPlacementStatus]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside "$name at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
    if {([$box xMin] - $row_x) % [$site getWidth] || ([$box yMin] - $row_y) % [$site getHeight]} {
        lappend off_grid "$name at [um [$box xMin]] [um [$box yMin]]"
    }
}
set overlaps {}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName] and [$second getName]"
        }
    }
}
set count [llength $macros]
report [expr {$count > 0}] "macros" "$count macros"
report [expr {![llength $loose]}] "macro status" "[expr {$count - [llength $loose]}] of $count FIRM or LOCKED" $loose
report [expr {![llength $outside]}] "macro core" "[expr {$count - [llength $outside]}] of $count inside the core" $outside
report [expr {![llength $overlaps]}] "macro overlap" "[llength $overlaps] overlapping pairs" $overlaps
report [expr {![llength $off_grid]}] "macro grid" "[expr {$count - [llength $off_grid]}] of $count on the [um [$site getWidth]] x [um [$site getHeight]] um site grid" $off_grid

# Placement
set unplaced {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$inst getName] }
}
report [expr {![llength $unplaced]}] "cells placed" "[llength $unplaced] of [llength [$block getInsts]] instances unplaced" $unplaced
utl::teeStringBegin
set status [catch {check_placement -verbose} message]
set found [lsearch -all -inline [split [utl::teeStringEnd] \n] {\[WARNING DPL*}]
report [expr {!$status}] "legal placement" [expr {$status ? "check_placement: $message" : "check_placement clean"}] $found

# Supplies
set power VDD
set ground VSS
set wrong {}
set masters {}
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        incr pins
        set want [expr {$type eq "POWER" ? $power : $ground}]
        set net [$iterm getNet]
        set have [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {$have ne $want} {
            lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on $have"
            dict incr masters [[$inst getMaster] getName]
        }
    }
}
set tally [join [lmap {master number} $masters { format "%s %d" $master $number }] ", "]
set detail "[llength $wrong] of $pins supply pins off $power and $ground"
if {[llength $wrong]} { append detail " ($tally)" }
report [expr {![llength $wrong]}] "supply pins" $detail $wrong
foreach name [list $power $ground] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        report 0 "supply $name" "no net $name"
        continue
    }
    utl::teeStringBegin
    set status [catch {check_power_grid -net $name} message]
    set found [lsearch -all -inline [split [utl::teeStringEnd] \n] {\[WARNING PSM*}]
    report [expr {!$status && $message == 1}] "supply $name" [expr {$status ? "check_power_grid: $message" : "one piece from its pins"}] $found
}

# Constraints, one mode at a time
foreach sdc $sdcs {
    set mode [lindex [split [file tail $sdc] .] end-1]
    utl::teeStringBegin
    set status [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$status} {
        report 0 "$mode sdc" "$sdc stops: $message"
        sta::clear_sta
        continue
    }
    set unmatched [lsearch -all -inline -regexp [split $text \n] {not found|no valid objects|matched no}]
    report [expr {![llength $unmatched]}] "$mode sdc" "[llength $unmatched] references to missing objects in $sdc" $unmatched

    # Inputs and outputs without delays, registers without a clock and endpoints without a check
    # Spare flops have their clock pins tied low, so they are unclocked on purpose.
    set spare_pins 0
    set problems {}
    foreach problem [sta::check_timing_cmd 1 1 0 1 1 0 0] {
        set names [lrange $problem 1 end]
        set others [lsearch -all -inline -not $names spare_*]
        incr spare_pins [expr {[llength $names] - [llength $others]}]
        if {[llength $others] || ![llength $names]} { lappend problems [list [lindex $problem 0] {*}$others] }
    }
    if {![llength $problems]} {
        report 1 "$mode endpoints" "ports delayed, registers clocked, endpoints checked ($spare_pins spare pins tied off)"
    }
    foreach problem $problems {
        report 0 "$mode endpoints" [regsub {^Warning: } [lindex $problem 0] ""] [lrange $problem 1 end]
    }
    sta::clear_sta
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
