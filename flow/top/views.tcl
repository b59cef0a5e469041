# Top views for the level above: timing model of one corner (VIEW_CORNER) a session, and the abstract

source flow/top/settings.tcl

# One corner alone, with the slices by their own model of the same corner
set corner $::env(VIEW_CORNER)
set slice_lib $slice_build/views/spray_slice_$corner.lib
set name SLICE_[string toupper $corner]_LIB
if {[info exists ::env($name)]} { set slice_lib $::env($name) }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB) $slice_lib] { read_liberty $lib }
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $slice_lef] { read_lef $lef }
read_def $build/final.def

set views $build/views
file mkdir $views

# Constraints without the driving cells, which a model would count into every arc, and with
# scan_en free, as for the slice's views
set file [open $func_sdc]
set text [read $file]
close $file
set lines [lmap line [split $text \n] {
    if {[regexp {^\s*set_(driving_cell|case_analysis)\M} $line]} continue
    set line
}]
set view_sdc $views/spray_top_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so the typical corner reads the slow corner's file.
read_spef $build/final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
write_timing_model -library_name spray_top_$corner -cell_name $design $views/spray_top_$corner.lib

if {$corner ne "slow"} { exit }

# Abstract
# Routing layers up to M7 are closed beyond 1 um from the edge, and the top's own grid on M8 and
# M9 becomes the supply pins, since the level above lands its vias on the mesh anywhere.
set abstract_edge 1.0
set abstract_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
write_abstract_lef -edge_detail $abstract_edge $views/spray_top.lef
set file [open $views/spray_top.lef]
set lines [split [read $file] \n]
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

set kept {}
set section ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> net]} { set section supply }
    if {$section eq "supply"} {
        if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} { set section "" }
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        lappend kept {*}$supply_pins
        set section obstruction
    }
    if {$section eq "obstruction"} {
        if {[regexp {^\s*END\s*$} $line]} {
            set section ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {$layer ni $abstract_layers} continue
        } elseif {[regexp {^\s*RECT\s} $line] && $layer ni $abstract_layers} {
            continue
        }
    }
    lappend kept $line
}
set file [open $views/spray_top.lef w]
puts -nonewline $file [join $kept \n]
close $file
