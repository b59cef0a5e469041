# Top floorplan: die from the slice abstract, two banks along the spine, pins, taps, grid and scan flops

source flow/top/settings.tcl
source flow/top/load.tcl
source flow/slice/scan.tcl
source flow/grid_pads.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF) $slice_lef] { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc lcm {values} {
    set result 1
    foreach value $values {
        set a $result
        set b $value
        while {$b} { lassign [list $b [expr {$a % $b}]] a b }
        set result [expr {$result / $a * $value}]
    }
    return $result
}

# Slice abstract
set slice [$db findMaster $slice_master]
if {$slice eq "NULL"} { error "no $slice_master in $slice_lef" }
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
proc slice_pins {patterns} {
    set count 0
    foreach mterm [$::slice getMTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$mterm getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}

# Spine height
# We size the spine for every long wire that runs along it at once, which no single cross-section
# reaches: the broadcast lanes with configuration, reset and scan enable, every column's merged
# decision and retransmit lanes, the east merge's credits back to each column (one for each lane
# and result port), and each slice's queue credit and init_done. All the wires at the busiest
# cross-section must stay on half of the M4 and M6 tracks, and the spine's own logic added about
# 100 wires there, so the long wires get 40% of the tracks.
# With the planned slice this is 366 + 4 x (132 + 4) + 8 x 2 = 926 wires over
# 0.4 x (1/0.048 + 1/0.064) = 14.6 tracks per um, or 63.5 um.
set broadcast [slice_pins {req_valid* req_slice* req_event* cfg* rst scan_en}]
set lanes [slice_pins {dec_valid dec_result* rtx_valid rtx_result*}]
set credits [expr {2 * [slice_pins {dec_credit rtx_credit}]}]
set status [slice_pins {queue_credit init_done}]
set wires [expr {$broadcast + $columns * ($lanes + $credits) + 2 * $columns * $status}]
set tracks_per_micron 0.0
foreach name $spine_layers {
    set layer [$tech findLayer $name]
    set tracks_per_micron [expr {$tracks_per_micron + $spine_share * $dbu / [$layer getPitch]}]
}
set spine_needed [expr {$wires / $tracks_per_micron}]

# Placement grid
# Slice corners sit on sites and on the tracks of every vertical layer up to M7, so the pins of
# both orientations land on the top's tracks; in y on whole rows and M4 tracks.
set tap [$db findMaster $tap_cell]
set site_width [[$tap getSite] getWidth]
set row_height [[$tap getSite] getHeight]
set vertical_pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    if {[$layer getDirection] eq "VERTICAL"} { lappend vertical_pitches [$layer getPitch] }
}
set grid_x [microns [lcm [concat $site_width $vertical_pitches]]]
set grid_y [microns [lcm [list $row_height [[$tech findLayer M4] getPitch]]]]

# Die
set column_pitch [snap_down [expr {$slice_width + $channel_limit}] $grid_x]
set channel [expr {$column_pitch - $slice_width}]
if {$channel < 0} { error "slice width $slice_width um leaves no channel on a $grid_x um grid" }
set west [snap_up $edge_margin $grid_x]
set east [expr {$west + ($columns - 1) * $column_pitch + $slice_width}]
set die_width [snap_up [expr {$east + $edge_margin}] $grid_x]
set south_bank [snap_up $edge_margin $grid_y]
set north_bank [snap_up [expr {$south_bank + $slice_height + $spine_needed}] $grid_y]
set spine_low [expr {$south_bank + $slice_height}]
set spine_high $north_bank
set spine [expr {$spine_high - $spine_low}]
set north [expr {$north_bank + $slice_height}]
set die_height [snap_up [expr {$north + $edge_margin}] $grid_y]

puts [format "Slice %.3f x %.3f um; spine wires %d (broadcast %d, %d columns of %d lanes and %d credits, %d status) need %.2f um at %.2f tracks/um" \
    $slice_width $slice_height $wires $broadcast $columns $lanes $credits $status $spine_needed $tracks_per_micron]
puts [format "Die %.3f x %.3f um, spine %.3f um, channels %.3f um, grid %.3f x %.3f um" \
    $die_width $die_height $spine $channel $grid_x $grid_y]

# The core takes whole sites and rows around both banks; the rows outside the spine go again below.
set core_east [expr {$west + [snap_up [expr {$east - $west}] [microns $site_width]]}]
set core_north [expr {$south_bank + [snap_up [expr {$north - $south_bank}] [microns $row_height]]}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $west $south_bank $core_east $core_north] -site $site
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# South bank offset
# The router enters the slice pins from the M6 tracks. In the mirrored bank the track nearest the
# inner end of each pin sat 16 nm from it, and the via there broke the M5 end-of-line rule against
# the slice's own blockage. We move that bank up by under an M6 pitch (it can't leave the core), so
# that its pin edge lies on the M6 tracks as the north bank's does, mirrored.
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set m6_tracks [$m6_grid getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_pitch [expr {[lindex $m6_tracks 1] - $m6_origin}]
set north_edge [expr {round($north_bank * $dbu)}]
set south_edge [expr {round(($south_bank + $slice_height) * $dbu)}]
set south_shift [microns [expr {(2 * $m6_origin - $north_edge - $south_edge) % $m6_pitch}]]
set spine_low [expr {$spine_low + $south_shift}]
puts [format "South bank moved by %.3f um" $south_shift]

# Slices
# Slice 2c stands in column c of the north bank as drawn, slice 2c+1 below it mirrored in x, so
# both pin edges face the spine.
for {set k 0} {$k < 2 * $columns} {incr k} {
    set inst [$block findInst [format $slice_name $k]]
    if {$inst eq "NULL"} { error "no slice [format $slice_name $k]" }
    set x [expr {$west + ($k / 2) * $column_pitch}]
    if {$k % 2 == 0} {
        set y $north_bank
        set orientation R0
    } else {
        set y [expr {$south_bank + $south_shift}]
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set placed [$inst getLocation]
    if {abs([microns [lindex $placed 0]] - $x) > 1e-6 || abs([microns [lindex $placed 1]] - $y) > 1e-6} {
        error "[$inst getName] went to [microns [lindex $placed 0]] [microns [lindex $placed 1]], not $x $y"
    }
}

# Rows in the spine only
set low [expr {round(($spine_low + $spine_halo) * $dbu)}]
set high [expr {round(($spine_high - $spine_halo) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} { odb::dbRow_destroy $row }
}

# Channels
# Hard blockages keep the channels between slices to routing and power.
for {set column 0} {$column < $columns - 1} {incr column} {
    set left [expr {$west + $column * $column_pitch + $slice_width}]
    set right [expr {$left + $channel}]
    create_blockage -region [list $left $south_bank $right $spine_low]
    create_blockage -region [list $left $north_bank $right $north]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
source flow/top/pdn.tcl

# Pins
# Request ports, clock and reset enter the west edge at the spine, results leave the east edge,
# and register and scan ports come up from the south edge through one channel.
proc ports {patterns} {
    lsort -dictionary [lmap bterm [$::block getBTerms] {
        set name [$bterm getName]
        set found 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set found 1 } }
        if {$found} { set name } else continue
    }]
}
set west_pins [ports $west_ports]
set east_pins [ports $east_ports]
set south_pins [ports $south_ports]
set claimed [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set count [llength [lsearch -all -exact $claimed $name]]
    if {$count != 1} { error "port $name is in $count pin groups" }
}

set inset [expr {2 * $spine_halo}]
set spine_edge [format "%.3f-%.3f" [expr {$spine_low + $inset}] [expr {$spine_high - $inset}]]
set channel_left [expr {$west + $south_channel * $column_pitch + $slice_width}]
set south_edge [format "%.3f-%.3f" [expr {$channel_left + $inset}] [expr {$channel_left + $channel - $inset}]]
set_io_pin_constraint -pin_names $west_pins -region left:$spine_edge
set_io_pin_constraint -pin_names $east_pins -region right:$spine_edge
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_edge
place_pins -hor_layers $edge_layers -ver_layers $south_layers -exclude top:*

# Scan flops
puts "Scan flops: [scan_swap]"
global_connect

# Results
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set file [open $reports/floorplan_count.txt w]
puts $file [format "die_um          %.3f x %.3f" $die_width $die_height]
puts $file [format "slice_um        %.3f x %.3f" $slice_width $slice_height]
puts $file [format "spine_um        %.3f (%d wires need %.2f)" $spine $wires $spine_needed]
puts $file [format "channel_um      %.3f" $channel]
puts $file [format "cells           %d (taps included)" $cells]
puts $file [format "cell_area_um2   %.1f" $cell_area]
puts $file [format "spine_use       %.1f%% of %.1f um2 of rows" [expr {100 * $cell_area / $row_area}] $row_area]
close $file

write_db $build/floorplan.odb
write_def $build/floorplan.def
