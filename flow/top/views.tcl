# Top views for the level above: timing model of one mode and corner (VIEW_MODE, VIEW_CORNER) a session, and the abstract

source flow/top/settings.tcl

# One corner alone, with the slices by their own model of the same corner
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set slice_lib $slice_build/views/spray_slice_$corner.lib
set name SLICE_[string toupper $corner]_LIB
if {[info exists ::env($name)]} { set slice_lib $::env($name) }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB) $slice_lib] { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $slice_lef] { read_lef $lef }
read_def $build/final.def

set views $build/views
file mkdir $views

# Constraints without the driving cells, which a model would count into every arc. In mode func
# scan_en is freed, as for the slice's views. The func SDC's false paths on the scan ports leave
# scan_in without arcs there, so mode shift gets a view of its own, which keeps the scan flops'
# SE at 1.
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set file [open $sdc]
set text [read $file]
close $file
set dropped [dict get {func {driving_cell|case_analysis} shift driving_cell} $mode]
set lines [lmap line [split $text \n] {
    if {[regexp "^\\s*set_($dropped)\\M" $line]} continue
    set line
}]
set view_name [dict get [list func spray_top_$corner shift spray_top_shift_$corner] $mode]
set view_sdc $views/$view_name.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so the typical corner reads the slow corner's file.
read_spef $build/final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
write_timing_model -library_name $view_name -cell_name $design $views/$view_name.lib

if {$mode ne "func" || $corner ne "slow"} { exit }

# Pieces of rectangle a that lie outside rectangle b
proc rect_minus {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} { return [list $a] }
    set pieces {}
    if {$by1 > $ay1} { lappend pieces [list $ax1 $ay1 $ax2 $by1] }
    if {$by2 < $ay2} { lappend pieces [list $ax1 $by2 $ax2 $ay2] }
    set y1 [expr {max($ay1, $by1)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$bx1 > $ax1} { lappend pieces [list $ax1 $y1 $bx1 $y2] }
    if {$bx2 < $ax2} { lappend pieces [list $bx2 $y1 $ax2 $y2] }
    return $pieces
}

# Abstract
# Routing layers up to M7 are closed beyond 1 um from the edge. Obstructions keep a spacing clear
# of every signal pin and an end-of-line reach beyond its inner end, as in the slice's abstract,
# so that a wire of the level above reaches a pin without touching them, and reach past the
# outline wherever the layout's metal does. The top's own grid on M8
# and M9 becomes the supply pins, since the level above lands its vias on the mesh anywhere.
set abstract_edge 1.0
set abstract_pin_reach 0.048
set abstract_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
write_abstract_lef -edge_detail $abstract_edge $views/spray_top.lef
set file [open $views/spray_top.lef]
set lines [split [read $file] \n]
close $file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
lassign $outline left bottom right top

set supply_pins {}
foreach {net use} {VDD POWER VSS GROUND} {
    lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
    foreach layer $supply_layers {
        lappend supply_pins "      LAYER $layer ;"
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                lappend supply_pins [format "        RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
    }
    lappend supply_pins "    END" "  END $net"
}

# Clearings around the signal pins
set rect_pattern {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;}
set holes {}
set section ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { set section [expr {$pin in {VDD VSS} ? "supply" : "signal"}] }
    if {[regexp {^\s*OBS\s*$} $line]} break
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$section ne "signal" || ![regexp $rect_pattern $line -> indent x1 y1 x2 y2]} continue
    set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / $dbu}]
    set reach [expr {$spacing + $abstract_pin_reach}]
    dict lappend holes $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
    if {$y1 <= $bottom} {
        dict lappend holes $layer [list [expr {$x1 - $spacing}] $y2 [expr {$x2 + $spacing}] [expr {$y2 + $reach}]]
    }
    if {$y2 >= $top} {
        dict lappend holes $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $reach}] [expr {$x2 + $spacing}] $y1]
    }
    if {$x1 <= $left} {
        dict lappend holes $layer [list $x2 [expr {$y1 - $spacing}] [expr {$x2 + $reach}] [expr {$y2 + $spacing}]]
    }
    if {$x2 >= $right} {
        dict lappend holes $layer [list [expr {$x1 - $reach}] [expr {$y1 - $spacing}] $x1 [expr {$y2 + $spacing}]]
    }
}

set kept {}
set section ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} { set section supply }
    if {$section eq "supply"} {
        if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} { set section "" }
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        lappend kept {*}$supply_pins
        set section obstruction
    }
    if {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} { set section "" }
    if {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer in $abstract_layers} { lappend kept $line }
        continue
    }
    if {$section eq "obstruction" && [regexp $rect_pattern $line -> indent x1 y1 x2 y2]} {
        if {$layer ni $abstract_layers} continue
        set pieces [list [list $x1 $y1 $x2 $y2]]
        if {[dict exists $holes $layer]} {
            foreach hole [dict get $holes $layer] {
                set pieces [concat {*}[lmap piece $pieces { rect_minus $piece $hole }]]
            }
        }
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            if {$x2 > $x1 && $y2 > $y1} { lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $x1 $y1 $x2 $y2] }
        }
        continue
    }
    lappend kept $line
}
set file [open $views/spray_top.lef w]
puts -nonewline $file [join $kept \n]
close $file
