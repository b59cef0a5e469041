# Slice flow settings, by stage

# Design
set design spray_slice
set build $::env(SLICE_BUILD)
set reports $build/reports
set package rtl/spray_pkg.sv
# The 1 GHz grade, which the flow closes
set func_sdc constraints/spray_slice_1ghz.func.sdc
set shift_sdc constraints/spray_slice.shift.sdc

# Kit
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set macro_master fakeregfile_128x64
set signal_layers M2-M5
set clock_layers M4-M5
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*}
# The crowded small drives stay barred, but for the delay cells that hold repair needs
set hold_cells {HB*xp67_ASAP7*}

# Floorplan
# The outline holds the synthesized cells with their scan twins, one hold cell for each live
# register-file input and the taps, with the macros, at this share of the core.
set utilisation 0.54
set aspect 2.0
set hold_cell HB4xp67_ASAP7_75t_L
set tap_distance 25
set macro_halo 2.0
# Macro rows sit on multiples of 2.16 um, which puts the M4 pins on tracks and the edges on rows.
set macro_grid 2.16
# The west column holds the scoreboard and the flow state, the east column the bitmap.
set west_macros {*g_scoreboard* *u_flow_state*}
set east_macros {*g_bitmap*}

# Pins, west to east along the south edge
set pin_layer M5
set pin_pitch 0.096
set pin_group_gap 1.0
set pin_groups {
    events  {req_valid* req_slice* req_event* queue_credit}
    clock   {clk}
    reset   {rst}
    config  {slice_id* cfg* init_done}
    scan    {scan_en scan_in* scan_out*}
    results {dec_valid dec_result* dec_credit rtx_valid rtx_result* rtx_credit}
}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# The grid's M3 via pads: the spacing that the rules give their short edges (flow/grid_pads.tcl)
set grid_pad_layers {M3}
set grid_pad_spacing 0.025
set grid_pad_short_edge 0.036

# Scan
set scan_chains 2
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_out_buffer BUFx4_ASAP7_75t_L
set scan_in_buffer BUFx2_ASAP7_75t_L
# Register names of synchronizer first stages, which no chain may end on
set sync_first_stages {}

# Placement
set place_density 0.62
# Clock wires are estimated as M5 wires, where the tree runs, and not by the kit's mean figure.
set clock_wire_layer M5
set setup_margin 20
set hold_margin 10
# Register-file gates, and how much earlier than the flops their clock is taken to come at
# placement. The tree clocks them about 40 ps early at the slow corner. A placement with 40 ps
# here ended with more SLVT cells and a wider spread than with the 70 ps of the earlier tree.
set macro_gates {*u_sram.u_*_gate.u_icg *u_flow_state.u_*_gate.u_icg}
set macro_gate_earliness 70

# Every stage's repair times scan_en from the clock edge, not after the 70% input budget of mode
# func. Sign-off holds scan_en at 0 in mode func and gives it 4 ns inside the slice in mode shift,
# and the func budget left the scan-enable tree and the gates' SE pins near critical, which the
# repairs met with SLVT cells.
set scan_enable_delay 0

# Spare cells
# About 1% of the placed cells, in groups of eleven with their tie cell. The update stage (the
# logic into u_scoreboard.wb_* and u_selector.update_*), the path updater and the scanner are the
# likeliest to change, so their registers and the fan-in cones of those registers keep a group
# within the focus reach. Both reaches keep a margin for the step to a legal row.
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
set spare_groups 33
set spare_reach 20.0
# The cones hold about 15,000 cells over half the row area. Keeping them within 9 um took 84 groups,
# and timing-driven placement still moved 19 of them out to 9.9 um, so 33 groups plan 15 um and the
# finish holds the cones to 17 um. Thirty no longer covered the cones once the reroute guard joined
# the update stage.
set spare_focus_reach 17.0
set spare_margin 2.0
set spare_bin 2.0
set spare_focus {u_scoreboard.wb_* u_selector.update_* u_path_update.* u_scanner.*}
set spare_focus_cones $spare_focus
set spare_focus_levels 0

# Clock tree
# SLVT clock buffers and a root no larger than BUFx16f keep insertion under 220 ps at the slow
# corner. The tree may size the RTL's clock gates.
set cts_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gates {ICGx2_ASAP7* ICGx3_ASAP7* ICGx4_ASAP7* ICGx5_ASAP7*}
set cts_max_skew 25
set cts_max_slew 50

# Routing
set route_setup_margin 10
# After setup repair on the global routes, cells go back from SLVT to LVT where this much setup
# slack stays. The pass may size cells up but not down, and neither buffers nor rebuilds logic.
# With all its moves it rebuilt logic cones and swapped hardly any cell.
set recover_margin 20
set macro_pin_cut V4
set macro_pin_cut_inset 0.046
set top_routing_layer M5
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set reroute_rounds 3
set reroute_reach 1.0

# Post-route ECO
# Margins on the extracted wires in every scene, which the sign-off reads within a picosecond.
# Setup keeps 45 ps, which the routing stage's recovery to LVT would otherwise leave near 30 ps.
# Hold keeps half the earlier stages' margin: the full 10 ps took some 570 hold buffers in the
# slice for 3 ps. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) override them for a trial.
set eco_setup_margin 45
set eco_hold_margin 5

# Path classes of the stage reports, by endpoint, first match
set path_classes {
    "read register, bypass"   {^u_scoreboard\.read_}
    "selection, score stage"  {^u_selector\.choose_}
    "selection, choose stage" {^u_selector\.(commit|update|from_pointer)}
    "update"                  {^u_scoreboard\.(wb|last)_}
    "scanner"                 {^u_(scanner|path_update)\.}
    "result fifo"             {^(u_(dec|rtx)_fifo\.|(dec|rtx)_)}
    "held stages"             {^u_scoreboard\.(carry|held)_}
    "macro inputs"            {^u_scoreboard\.(g_|u_flow_state)}
    "queue and issue"         {^(u_(queue|issue|cursor_registers|lfsr)\.|u_selector\.score_)}
}

# Results
set physical_cells {TAPCELL* FILLER*}
set abstract_edge 1.0
set abstract_pin_reach 0.048
# The M5 spacing table asks 72 nm beside any shape wider than 25 nm, so a wide obstruction keeps that
# far from the pins at its sides.
set abstract_wide_width 0.025
set abstract_wide_spacing 0.072
set abstract_open_layers {M6}
