# Top flow settings, by stage

# Design
set design spray_top
set build $::env(TOP_BUILD)
set reports $build/reports
# The 1 GHz grade, which the flow closes
set func_sdc constraints/spray_top_1ghz.func.sdc
set shift_sdc constraints/spray_top.shift.sdc
set slice_build $::env(SLICE_BUILD)
set slice_lef $slice_build/views/spray_slice.lef
set slice_libs [list slow $slice_build/views/spray_slice_slow.lib fast $slice_build/views/spray_slice_fast.lib]
foreach {name variable} {SLICE_LEF slice_lef} {
    if {[info exists ::env($name)]} { set $variable $::env($name) }
}
foreach corner {slow fast} {
    set name SLICE_[string toupper $corner]_LIB
    if {[info exists ::env($name)]} { dict set slice_libs $corner $::env($name) }
}
set slice_master spray_slice
# Slice k is found as [format $slice_name $k]
set slice_name {u_slice%d}

# Kit
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*}

# Floorplan
set columns 4
set channel_limit 12.0
set edge_margin 4.0
# Rows keep this far from the slices' pin edges, to leave the pins' vias room.
set spine_halo 0.54
set spine_layers {M4 M6}
set spine_share 0.40
# The share of the spine's M4 and M6 tracks that all wires at a cross-section may take
set spine_track_limit 0.5
set tap_distance 25

# Pins
set west_ports {clk rst_n ack* txreq*}
set east_ports {dec* rtx*}
set south_ports {reg_* scan_*}
set edge_layers {M4 M6}
set south_layers {M3 M5}
# South ports enter the spine through the channel after this column
set south_channel 1

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
# floorplan.tcl keeps the M6 track pitch (in database units) in m6_pitch, so the strap pitch needs a name of its own.
set m6_strap_pitch 10.8
set m6_offset 1.2
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 5.4
set m7_offset 0.6
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 6.4
set mesh_offset 0.8
set m67_cut_pitch 0.078
set m89_cut_pitch 0.114
# The grid's M3 via pads: the spacing that the rules give their short edges (flow/grid_pads.tcl)
set grid_pad_layers {M3}
set grid_pad_spacing 0.025
set grid_pad_short_edge 0.036
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set bump_pitch 50.0
set bump_pad 16.0
# Slice power for the drop estimate (W): eight register files at 3 mW and about as much logic again
set slice_power 0.040
set slow_supply 0.63

# Scan
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set register_chain 16
set sync_first_stages {*stage1*}

# Placement
set place_density 0.55
set clock_wire_layer M5
set setup_margin 20
set hold_margin 10

# Spare cells
# About 1% of the placed cells, in groups of eleven with their tie cell. The register block (both
# clock sides), the column merges and the east merge are the likeliest to change, so their
# registers and the fan-in cones of those registers keep a group within the focus reach. Both
# reaches keep a margin for the step to a legal row.
set spare_kinds {
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    inv   INVx1_ASAP7_75t_L   2
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    xor2  XOR2x2_ASAP7_75t_L  1
    buf   BUFx6f_ASAP7_75t_L  1
    flop  SDFHx1_ASAP7_75t_L  1
}
set spare_alternate {aoi22 oai22}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_groups 36
set spare_reach 40.0
# The cones hold about 17,800 cells over half the spine. The groups go in after the placement's
# repair (flow/top/place.tcl), where 36 groups plan 17.5 um; the finish holds the cones to 24 um.
set spare_focus_reach 24.0
set spare_margin 4.0
set spare_bin 4.0
set spare_focus {u_registers.* u_register_port.* u_register_access.* g_column*.u_column_merge.* u_east_merge.*}
set spare_focus_cones $spare_focus
set spare_focus_levels 0

# Clock tree
# The trunk and the top's leaves share the slice's SLVT clock buffers.
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_max_skew 30
set cts_max_slew 50
# The delay cells that hold repair needs, barred elsewhere like every crowded small drive
set hold_cells {HB*xp67_ASAP7*}
# Hold repair stops at the margin, with the router's options from tools/tools.mk. Without them it
# also pads ends that already meet the margin, against coupling that no check of the project
# reads, which in release 1.2 gave all 459 hold cells of the ECO.
set hold_repair_options $::env(PNR_HOLD_OPTIONS)
# Delay cells ahead of the merge FIFO rows, smallest first
set lane_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing and extraction
set fill_cells {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
set top_routing_layer M7
set route_setup_margin 10
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set reroute_rounds 3
set reroute_reach 1.0

# Path classes of the stage reports, by endpoint, first match
set path_classes {
    "ingress into dispatch"   {^u_dispatch\.}
    "spine to the slices"     {^u_slice\d+/}
    "column merges"           {^g_column}
    "east merge"              {^u_east_merge\.}
    "result ports"            {^(u_port_(dec|rtx)\d\.|(dec|rtx)\d_)}
    "ingress"                 {^(u_ingress_|(ack|txreq)\d_ready)}
    "register block"          {^u_regist}
}

# Post-route ECO
# Margins on the extracted wires in every scene, which the sign-off reads within a picosecond.
# Hold keeps half the earlier stages' margin: the full 10 ps took some 570 hold buffers in the
# slice for 3 ps. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) override them for a trial.
set eco_setup_margin $route_setup_margin
set eco_hold_margin 5
