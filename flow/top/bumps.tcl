# Bump sites: each rail has a square array at the bump pitch, the VSS array half a step off the
# VDD array in both directions, both centred on the die.
proc bump_sites {net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set step [expr {$::bump_pitch / 2}]
    set columns [expr {int(floor(([$die dx] / double($dbu) - $::bump_pad) / $step)) + 1}]
    set rows [expr {int(floor(([$die dy] / double($dbu) - $::bump_pad) / $step)) + 1}]
    set first_x [expr {([$die dx] / double($dbu) - ($columns - 1) * $step) / 2}]
    set first_y [expr {([$die dy] / double($dbu) - ($rows - 1) * $step) / 2}]
    set parity [expr {$net eq "VSS"}]
    set sites {}
    for {set column $parity} {$column < $columns} {incr column 2} {
        for {set row $parity} {$row < $rows} {incr row 2} {
            lappend sites [list [expr {$first_x + $column * $step}] [expr {$first_y + $row * $step}]]
        }
    }
    return $sites
}
