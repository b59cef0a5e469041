# Slice floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/slice/settings.tcl
source flow/slice/load.tcl
source flow/slice/scan.tcl
source flow/grid_pads.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Macro counts from the package: the scoreboard and the one flow-state macro to the west, the
# bitmap to the east
set file [open $package]
set text [read $file]
close $file
regexp {localparam\s+int\s+PATHS\s*=\s*(\d+)} $text -> paths
regexp {localparam\s+int\s+BITMAP_MACROS\s*=\s*(\d+)} $text -> bitmap_count
set west_count [expr {$paths / 2 + 1}]
set east_count $bitmap_count

# Macros by query
proc matches_any {patterns name} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set west {}
set east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[matches_any $west_macros $name]} {
        lappend west $inst
    } elseif {[matches_any $east_macros $name]} {
        lappend east $inst
    } else {
        error "macro $name belongs to no column"
    }
}
if {[llength $west] != $west_count || [llength $east] != $east_count} {
    error "found [llength $west] west and [llength $east] east macros, the package asks for $west_count and $east_count"
}
# Dictionary order puts the scoreboard north and the flow state at the column's south end
set west [lmap item [lsort -dictionary -index 0 [lmap inst $west { list [$inst getName] $inst }]] { lindex $item 1 }]
set east [lmap item [lsort -dictionary -index 0 [lmap inst $east { list [$inst getName] $inst }]] { lindex $item 1 }]

# Area to hold
set master [$db findMaster $macro_master]
set macro_width [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]
set hold_master [$db findMaster $hold_cell]
set hold_area [expr {[microns [$hold_master getWidth]] * [microns [$hold_master getHeight]]}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]
set site_width [microns [[$tap_master getSite] getWidth]]
set row_height [microns [[$tap_master getSite] getHeight]]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $macro_width * $macro_height}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        incr flops
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# One hold cell for each register-file input that is driven by logic, clocks and ties aside
set live_inputs 0
foreach inst [concat $west $east] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        incr live_inputs
    }
}
set hold_total [expr {$live_inputs * $hold_area}]

# Outline
# The height is the larger of the area figure at the set aspect and the taller macro column with
# its halos; the width then follows from the area.
set macro_step [snap_up $macro_height $macro_grid]
set column_height [expr {([tcl::mathfunc::max $west_count $east_count] - 1) * $macro_step + $macro_height + 2 * $macro_halo}]
set taps_area 0.0
for {set round 0} {$round < 3} {incr round} {
    set core_area [expr {($cell_area + $hold_total + $macro_area + $taps_area) / $utilisation}]
    set height [snap_up [tcl::mathfunc::max [expr {sqrt($aspect * $core_area)}] $column_height] $row_height]
    set width [snap_up [expr {$core_area / $height}] $site_width]
    set rows [expr {round($height / $row_height)}]
    set taps_area [expr {$rows * (2 + ceil($width / $tap_distance)) * $tap_area}]
}
puts [format "Outline %.3f x %.3f um: cells %.1f (scan flops %d), hold cells %d x %.4f, taps %.1f, macros %.1f um2; column %.2f um" \
    $width $height $cell_area $flops $live_inputs $hold_area $taps_area $macro_area $column_height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro columns
# Scoreboard and flow state on the west edge, mirrored so that their pins face east; bitmap on the
# east edge as drawn, pins facing west. Both columns hang from the north edge, leaving the south to the port logic.
proc place_column {macros x orientation} {
    set top [snap_down [expr {$::height - $::macro_height}] $::macro_grid]
    set index 0
    foreach inst $macros {
        set y [expr {$top - $index * $::macro_step}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set placed [$inst getLocation]
        if {abs([microns [lindex $placed 0]] - $x) > 1e-6 || abs([microns [lindex $placed 1]] - $y) > 1e-6} {
            error "[$inst getName] went to [microns [lindex $placed 0]] [microns [lindex $placed 1]], not $x $y"
        }
        incr index
    }
}
place_column $west 0.0 MY

# The east column's M4 pins face west and are reached by vias on the M5 tracks next to the pin
# edge. Edges 18 and 30 nm past an M5 track routed clean, while 36 nm left same-net spacing markers
# on M4 at every bitmap macro, so the column steps west by sites until the edge lies in that range.
set track_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set track_origin [microns [lindex [$track_grid getGridX] 0]]
set track_pitch [microns [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]
set east_x [snap_down [expr {$width - $macro_width}] $site_width]
for {set step 0} {$step < 16} {incr step} {
    set phase [expr {fmod($east_x - $track_origin + 1e-6, $track_pitch)}]
    if {$phase >= 0.018 - 1e-4 && $phase <= 0.030 + 1e-4} break
    set east_x [expr {$east_x - $site_width}]
}
if {$step == 16} { error "no site puts the east column's pin edge 18 to 30 nm past an M5 track" }
puts [format "East column at x %.3f um, %.0f nm past an M5 track" $east_x [expr {1000 * $phase}]]
place_column $east $east_x R0

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
# M1 and M2 rails, M5 straps over rows and macros (reaching the macros' M4 supply pins) and M6
# straps that are the slice's supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name macros -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
puts "Grid pad obstructions: [clear_grid_pad_ends $grid_pad_layers $grid_pad_spacing $grid_pad_short_edge]"

# The rails end on the die edge, where the grid also pins them; only the M6 straps are to be pins.
set supply_layer [[$db getTech] findLayer M6]
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            set shapes [lmap box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $supply_layer} continue
                list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            foreach shape $shapes { odb::dbBox_create $bpin $supply_layer {*}$shape }
            $bpin setPlacementStatus FIRM
        }
    }
}

# Pins
# Groups go west to east on the south edge, on every other M5 track clear of the supply straps.
set layer [[$db getTech] findLayer $pin_layer]
set clearance [expr {[microns [$layer getWidth]] / 2 + [microns [$layer getSpacing]] + 0.012}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} { lappend straps [list [microns [$box xMin]] [microns [$box xMax]]] }
        }
    }
}
proc clear_of_straps {x} {
    foreach strap $::straps {
        if {$x + $::clearance > [lindex $strap 0] && $x - $::clearance < [lindex $strap 1]} { return 0 }
    }
    return 1
}

set groups {}
set claimed {}
foreach {group patterns} $pin_groups {
    set ports {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $claimed $name] < 0} { set name } else continue
        }]]
        lappend claimed {*}$found
        lappend ports {*}$found
    }
    lappend groups $group $ports
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $claimed [$bterm getName]] < 0} {
        error "port [$bterm getName] is in no pin group"
    }
}

set track_offset 0.012
set track_pitch [microns [$layer getPitch]]
set gap_tracks [expr {int(ceil($pin_group_gap / $track_pitch))}]
set step [expr {int(round($pin_pitch / $track_pitch))}]
set tracks [expr {int(($width - $track_offset) / $track_pitch)}]
for {} {$step >= 1} {incr step -1} {
    # Tracks that each group would take at this step, gaps included
    set needed 0
    foreach {group ports} $groups {
        set track [expr {$needed + $step}]
        foreach port $ports {
            while {![clear_of_straps [expr {$track_offset + $track * $track_pitch}]]} { incr track }
            incr track $step
        }
        set needed [expr {$track + $gap_tracks}]
    }
    if {$needed <= $tracks} break
}
if {$step < 1} { error "the south edge has no room for [llength $claimed] pins" }

set track [expr {($tracks - $needed) / 2 + $step}]
foreach {group ports} $groups {
    foreach port $ports {
        while {![clear_of_straps [expr {$track_offset + $track * $track_pitch}]]} { incr track }
        place_pin -pin_name $port -layer $pin_layer -location [list [expr {$track_offset + $track * $track_pitch}] 0] -force_to_die_boundary
        incr track $step
    }
    incr track $gap_tracks
}
puts "Pins: [llength $claimed] on $pin_layer, every $step tracks"

# Scan flops
puts "Scan flops: [scan_swap]"

# Supplies of the new scan flops
global_connect

# Results
set placed_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set file [open $reports/floorplan_count.txt w]
puts $file [format "die_um          %.3f x %.3f" $width $height]
puts $file [format "cells           %d (taps included)" $cells]
puts $file [format "cell_area_um2   %.1f" $placed_area]
puts $file [format "macro_area_um2  %.1f" $macro_area]
puts $file [format "hold_cells      %d (%.1f um2, not yet placed)" $live_inputs $hold_total]
puts $file [format "utilisation     %.1f%% now, %.1f%% with hold cells" \
    [expr {100 * ($placed_area + $macro_area) / ($width * $height)}] \
    [expr {100 * ($placed_area + $macro_area + $hold_total) / ($width * $height)}]]
close $file

write_db $build/floorplan.odb
write_def $build/floorplan.def
