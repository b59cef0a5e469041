# Slice views for the top: timing model of one corner (VIEW_CORNER) a session, and the abstract

source flow/slice/settings.tcl

# One corner alone: with two loaded, a model takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] { read_liberty $lib }
read_db $build/final.odb

set views $build/views
file mkdir $views

# Constraints without the driving cells, which a model would count into every arc, and with
# scan_en free, so that the model also holds the scan paths that the top times in mode shift
set file [open $func_sdc]
set text [read $file]
close $file
set lines [lmap line [split $text \n] {
    if {[regexp {^\s*set_(driving_cell|case_analysis)\M} $line]} continue
    set line
}]
set view_sdc $views/spray_slice_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so the typical corner reads the slow corner's file.
read_spef $build/final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
write_timing_model -library_name spray_slice_$corner -cell_name $design $views/spray_slice_$corner.lib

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

if {$corner eq "slow"} {
    # Abstract
    # Layers up to M5 are closed beyond 1 um from the edge. Obstructions keep a spacing clear of
    # every pin, so that the top's wires reach the pins without touching them. They reach past the
    # outline where the layout's metal does (the rails on the row edges and the grid's vias on
    # them), so that the top's wires keep their spacing from that metal too. The M6 straps stay
    # bare pins, since the top's supply vias land on them.
    write_abstract_lef -edge_detail $abstract_edge $views/spray_slice.lef
    set file [open $views/spray_slice.lef]
    set lines [split [read $file] \n]
    close $file
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    set rect_pattern {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;}
    set holes {}
    set wide_holes {}
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction} continue
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp $rect_pattern $line -> indent x1 y1 x2 y2]} {
            set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / $dbu}]
            dict lappend holes $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
            dict lappend wide_holes $layer [list [expr {$x1 - $abstract_wide_spacing}] [expr {$y1 - $spacing}] \
                [expr {$x2 + $abstract_wide_spacing}] [expr {$y2 + $spacing}]]

            # An edge pin's inner end faces no obstruction within the end-of-line keep-out, or the
            # top's wire on the pin reads as a line end against it. The clearing is as wide as the
            # pin's own, so that neighbouring pins leave no sliver between them.
            set reach [expr {$spacing + $abstract_pin_reach}]
            lassign $outline left bottom right top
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
    }

    set kept {}
    set in_obstruction 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer ni $abstract_open_layers} { lappend kept $line }
            continue
        }
        if {$in_obstruction && [regexp $rect_pattern $line -> indent x1 y1 x2 y2]} {
            if {$layer in $abstract_open_layers} continue
            set pieces [list [list $x1 $y1 $x2 $y2]]
            if {[dict exists $holes $layer]} {
                foreach hole [dict get $holes $layer] {
                    set pieces [concat {*}[lmap piece $pieces { rect_minus $piece $hole }]]
                }
            }

            # A piece wider than the spacing table's first width keeps its wider spacing from the
            # pins beside it, or the top's wire on such a pin breaks the table against it.
            if {[dict exists $wide_holes $layer]} {
                foreach hole [dict get $wide_holes $layer] {
                    set pieces [concat {*}[lmap piece $pieces {
                        lassign $piece px1 py1 px2 py2
                        if {min($px2 - $px1, $py2 - $py1) > $abstract_wide_width} { rect_minus $piece $hole } else { list $piece }
                    }]]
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
    set file [open $views/spray_slice.lef w]
    puts -nonewline $file [join $kept \n]
    close $file
}
