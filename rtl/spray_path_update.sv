// Update stage: the flow's exact state, the path updater, the drain rule, the bitmap and the decision
//
// The flow state comes from the write-back register (one event ahead), the last write (two ahead)
// or the held read data, the youngest match first, or is the initial state for an open request.
// Whatever spans all paths is computed from each source in parallel and taken by the same select,
// so the loop through the write-back register holds only the select and the one updated path.
module spray_path_update
  import spray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  config_t                    cfg,
  input  logic [2:0]                 slice_id,
  input  logic [15:0]                lfsr_state,

  input  logic                       update_valid,
  input  event_t                     update_event,
  input  logic [PATH_BITS-1:0]       update_path,

  input  path_entry_t [PATHS-1:0]    held_entries,
  input  logic [BITMAP_BITS-1:0]     held_bitmap,
  input  logic [7:0]                 held_rate,
  input  logic [7:0]                 held_base_rtt,
  input  logic [11:0]                held_floor,
  input  logic [11:0]                held_limit,
  input  reroute_guard_t             held_guard,

  input  logic                       wb_valid,
  input  logic [6:0]                 wb_addr,
  input  path_entry_t [PATHS-1:0]    wb_entries,
  input  logic [BITMAP_BITS-1:0]     wb_bitmap,
  input  logic [7:0]                 wb_rate,
  input  logic [7:0]                 wb_base_rtt,
  input  logic [11:0]                wb_floor,
  input  logic [11:0]                wb_limit,
  input  reroute_guard_t             wb_guard,

  input  logic                       last_valid,
  input  logic [6:0]                 last_addr,
  input  path_entry_t [PATHS-1:0]    last_entries,
  input  logic [BITMAP_BITS-1:0]     last_bitmap,
  input  logic [7:0]                 last_rate,
  input  logic [7:0]                 last_base_rtt,
  input  logic [11:0]                last_floor,
  input  logic [11:0]                last_limit,
  input  reroute_guard_t             last_guard,

  input  logic [11:0]                cursor_read,

  output path_entry_t [PATHS-1:0]    new_entries,
  output logic [BITMAP_BITS-1:0]     new_bitmap,
  output logic [7:0]                 new_rate,
  output logic [7:0]                 new_base_rtt,
  output logic [11:0]                new_floor,
  output logic [11:0]                new_limit,
  output reroute_guard_t             new_guard,
  output logic [MACROS-1:0]          new_words,

  output logic                       dec_push,
  output result_t                    dec_result,

  output logic                       scan_valid,
  output logic [6:0]                 scan_addr,
  output logic                       scan_write_cursor,
  output logic                       scan_open,
  output logic                       scan_hole,
  output logic                       scan_trimmed,
  output logic [11:0]                scan_trimmed_pos,
  output logic [11:0]                scan_cursor,
  output logic                       scan_port,
  output logic [PATH_BITS-1:0]       scan_path,
  output logic [PSN_BITS-1:0]        scan_psn
);

  localparam int CANDIDATES = 8;

  logic is_ack;
  logic open_request;
  logic [11:0] psn;
  logic [11:0] cum_psn;
  logic [PATH_BITS-1:0] path;
  logic [7:0] rtt;

  // Per-source results: 0 held, 1 last write, 2 write-back
  localparam int SOURCES = 3;
  path_entry_t [PATHS-1:0] source_entries [SOURCES];
  logic [7:0] source_base_rtt [SOURCES];
  logic [11:0] source_floor [SOURCES];
  logic [11:0] source_limit [SOURCES];
  reroute_guard_t source_guard [SOURCES];
  logic [SOURCES-1:0] source_risen_above_half;
  logic [SOURCES-1:0] source_risen_half;
  logic [SOURCES-1:0] source_few_active;
  logic [5:0] source_reroute_offset [SOURCES];
  logic [SOURCES-1:0] source_reroute_found;
  logic [15:0] source_touched_group [SOURCES];
  logic [15:0] source_quarantine_kept [SOURCES];
  logic [6:0] source_quarantine_base_new [SOURCES];
  logic [11:0] source_floor_new [SOURCES];
  logic [11:0] source_limit_new [SOURCES];
  logic [SOURCES-1:0] source_stale;
  logic [SOURCES-1:0] source_psn_current;

  logic wb_hit;
  logic last_hit;

  path_entry_t [PATHS-1:0] init_entries;
  logic [5:0] init_offset [CANDIDATES];
  logic [CANDIDATES-1:0] init_in_use;
  logic [5:0] init_reroute_offset;
  logic init_reroute_found;

  path_entry_t [PATHS-1:0] entries;
  logic [BITMAP_BITS-1:0] bitmap;
  logic [7:0] rate;
  logic [7:0] base_rtt;
  logic risen_above_half;
  logic risen_half;
  logic few_active;
  logic [5:0] reroute_offset;
  logic reroute_found;
  reroute_guard_t guard;
  logic [15:0] touched_group;
  logic [15:0] quarantine_kept;
  logic [6:0] quarantine_base_new;
  logic stale;
  logic psn_current;

  logic [11:0] weight;
  logic [7:0] srtt;
  logic path_valid;
  logic active;
  logic run;
  logic signed [8:0] srtt_error;
  logic signed [8:0] srtt_step;
  logic [7:0] srtt_sum;
  logic [7:0] srtt_new;
  logic risen;
  logic flow_wide;
  logic weight_held;
  logic cut;
  logic [11:0] weight_cut;
  logic cut_below_floor;
  logic [11:0] weight_cut_held;
  logic [12:0] weight_sum;
  logic [11:0] weight_raised;
  logic [11:0] weight_new;
  logic unused_bits;
  logic draining_after;
  logic [7:0] rate_cut;
  logic [8:0] rate_sum;
  logic [7:0] rate_raised;

  logic [PATHS-1:0] rerouted;
  logic quarantine_set;

  logic set_bit;
  logic clear_bit;
  logic [FLOW_BITS-1:0] flow;
  logic [5:0] chosen_offset;
  decision_word_t decision;

  assign unused_bits = ^{cfg.inflight_shift, srtt_step[8], guard.quarantine};

  assign is_ack = update_event.is_ack;
  assign open_request = ~update_event.is_ack & update_event.open;
  assign psn = update_event.psn[11:0];
  assign cum_psn = update_event.cum_psn;
  assign path = update_event.path;
  assign rtt = update_event.rtt;

  // Sources
  assign source_entries[0] = held_entries;
  assign source_base_rtt[0] = held_base_rtt;
  assign source_floor[0] = held_floor;
  assign source_limit[0] = held_limit;
  assign source_guard[0] = held_guard;
  assign source_entries[1] = last_entries;
  assign source_base_rtt[1] = last_base_rtt;
  assign source_floor[1] = last_floor;
  assign source_limit[1] = last_limit;
  assign source_guard[1] = last_guard;
  assign source_entries[2] = wb_entries;
  assign source_base_rtt[2] = wb_base_rtt;
  assign source_floor[2] = wb_floor;
  assign source_limit[2] = wb_limit;
  assign source_guard[2] = wb_guard;

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    spray_update_source u_source (
      .weight_floor(cfg.weight_floor),
      .rise_threshold(cfg.rise_threshold),
      .reorder_threshold(cfg.reorder_threshold),
      .lfsr_state(lfsr_state),
      .is_ack(is_ack),
      .path(path),
      .psn(psn),
      .cum_psn(cum_psn),
      .rtt(rtt),
      .entries(source_entries[source]),
      .base_rtt(source_base_rtt[source]),
      .floor(source_floor[source]),
      .limit(source_limit[source]),
      .guard(source_guard[source]),
      .risen_above_half(source_risen_above_half[source]),
      .risen_half(source_risen_half[source]),
      .few_active(source_few_active[source]),
      .reroute_offset(source_reroute_offset[source]),
      .reroute_found(source_reroute_found[source]),
      .touched_group(source_touched_group[source]),
      .quarantine_kept(source_quarantine_kept[source]),
      .quarantine_base_new(source_quarantine_base_new[source]),
      .floor_new(source_floor_new[source]),
      .limit_new(source_limit_new[source]),
      .stale(source_stale[source]),
      .psn_current(source_psn_current[source])
    );
  end

  // Initial state of an opened flow
  for (genvar other = 0; other < PATHS; other++) begin : g_init
    assign init_entries[other].inflight = '0;
    assign init_entries[other].srtt = '0;
    assign init_entries[other].weight = cfg.weight_init;
    assign init_entries[other].entropy_offset = 6'(other);
  end

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_init_candidate
    assign init_offset[candidate] = lfsr_state[candidate +: 6];
    assign init_in_use[candidate] = init_offset[candidate] < 6'(PATHS);
  end

  always_comb begin
    init_reroute_offset = init_offset[0];
    init_reroute_found = 1'b0;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (!init_in_use[candidate]) begin
        init_reroute_offset = init_offset[candidate];
        init_reroute_found = 1'b1;
      end
    end
  end

  // Bypass select
  assign wb_hit = wb_valid && wb_addr == update_event.addr;
  assign last_hit = last_valid && last_addr == update_event.addr;

  always_comb begin
    if (open_request) begin
      entries = init_entries;
      bitmap = '1;
      rate = cfg.rate_init;
      base_rtt = 8'hFF;
      risen_above_half = 1'b0;
      risen_half = 1'b0;
      few_active = 1'b0;
      reroute_offset = init_reroute_offset;
      reroute_found = init_reroute_found;
      guard = '0;
      touched_group = '0;
      quarantine_kept = '0;
      quarantine_base_new = '0;
      new_floor = psn;
      new_limit = psn;
      stale = 1'b0;
      psn_current = 1'b1;
    end else if (wb_hit) begin
      entries = wb_entries;
      bitmap = wb_bitmap;
      rate = wb_rate;
      base_rtt = wb_base_rtt;
      risen_above_half = source_risen_above_half[2];
      risen_half = source_risen_half[2];
      few_active = source_few_active[2];
      reroute_offset = source_reroute_offset[2];
      reroute_found = source_reroute_found[2];
      guard = source_guard[2];
      touched_group = source_touched_group[2];
      quarantine_kept = source_quarantine_kept[2];
      quarantine_base_new = source_quarantine_base_new[2];
      new_floor = source_floor_new[2];
      new_limit = source_limit_new[2];
      stale = source_stale[2];
      psn_current = source_psn_current[2];
    end else if (last_hit) begin
      entries = last_entries;
      bitmap = last_bitmap;
      rate = last_rate;
      base_rtt = last_base_rtt;
      risen_above_half = source_risen_above_half[1];
      risen_half = source_risen_half[1];
      few_active = source_few_active[1];
      reroute_offset = source_reroute_offset[1];
      reroute_found = source_reroute_found[1];
      guard = source_guard[1];
      touched_group = source_touched_group[1];
      quarantine_kept = source_quarantine_kept[1];
      quarantine_base_new = source_quarantine_base_new[1];
      new_floor = source_floor_new[1];
      new_limit = source_limit_new[1];
      stale = source_stale[1];
      psn_current = source_psn_current[1];
    end else begin
      entries = held_entries;
      bitmap = held_bitmap;
      rate = held_rate;
      base_rtt = held_base_rtt;
      risen_above_half = source_risen_above_half[0];
      risen_half = source_risen_half[0];
      few_active = source_few_active[0];
      reroute_offset = source_reroute_offset[0];
      reroute_found = source_reroute_found[0];
      guard = source_guard[0];
      touched_group = source_touched_group[0];
      quarantine_kept = source_quarantine_kept[0];
      quarantine_base_new = source_quarantine_base_new[0];
      new_floor = source_floor_new[0];
      new_limit = source_limit_new[0];
      stale = source_stale[0];
      psn_current = source_psn_current[0];
    end
  end

  // Path updater on the acknowledged path
  assign path_valid = path < PATH_BITS'(PATHS);

  always_comb begin
    weight = entries[0].weight;
    srtt = entries[0].srtt;
    for (int other = 1; other < PATHS; other++) begin
      if (path == PATH_BITS'(other)) begin
        weight = entries[other].weight;
        srtt = entries[other].srtt;
      end
    end
  end

  assign active = weight >= cfg.weight_floor;
  assign run = is_ack & path_valid & active;

  // The new srtt lies between the old one and the sample, so eight bits of the sum are enough
  assign srtt_error = $signed({1'b0, rtt}) - $signed({1'b0, srtt});
  assign srtt_step = srtt_error >>> cfg.srtt_shift;
  assign srtt_sum = srtt + srtt_step[7:0];
  assign srtt_new = (srtt == '0) ? rtt : srtt_sum;

  // Against min(base_rtt, rtt) + rise_threshold, as in the per-source count
  assign risen = (9'(srtt_new) > 9'(base_rtt) + 9'(cfg.rise_threshold))
                 | (9'(srtt_new) > 9'(rtt) + 9'(cfg.rise_threshold));
  assign flow_wide = run & (risen_above_half | (risen_half & risen));
  assign cut = update_event.ecn | update_event.trimmed | risen;

  // A trimmed acknowledgment cuts its path's weight also under flow-wide congestion
  assign weight_held = flow_wide & ~update_event.trimmed;

  assign weight_cut = weight - (weight >> cfg.weight_cut_shift);
  assign cut_below_floor = weight_cut < cfg.weight_floor;
  assign weight_cut_held = (cut_below_floor & few_active) ? cfg.weight_floor : weight_cut;
  assign weight_sum = 13'(weight) + 13'(cfg.weight_step);
  assign weight_raised = weight_sum[12] ? 12'hFFF : weight_sum[11:0];

  always_comb begin
    if (!run || weight_held) begin
      weight_new = weight;
    end else if (cut) begin
      weight_new = weight_cut_held;
    end else begin
      weight_new = weight_raised;
    end
  end

  // A raise never takes an active path below the floor, so only an unheld cut drains it
  assign draining_after = run ? (~weight_held & cut & cut_below_floor & ~few_active) : ~active;

  // Rate
  assign rate_cut = rate - (rate >> cfg.rate_cut_shift);
  assign rate_sum = 9'(rate) + 9'(cfg.rate_step);
  assign rate_raised = rate_sum[8] ? 8'hFF : rate_sum[7:0];

  always_comb begin
    if (flow_wide) begin
      new_rate = (rate_cut < cfg.rate_min) ? cfg.rate_min : rate_cut;
    end else if (run && !cut) begin
      new_rate = rate_raised;
    end else begin
      new_rate = rate;
    end
  end

  assign new_base_rtt = (is_ack && rtt < base_rtt) ? rtt : base_rtt;

  // Every path: in-flight counts, the updated path and the drain rule
  for (genvar other = 0; other < PATHS; other++) begin : g_entry
    logic decrement;
    logic increment;
    logic [5:0] inflight_down;
    logic [5:0] inflight_new;
    logic touched;
    logic updated;
    logic draining;
    logic reroute;

    assign decrement = is_ack ? path == PATH_BITS'(other)
                              : update_event.retx & path == PATH_BITS'(other);
    assign increment = ~is_ack & update_path == PATH_BITS'(other);
    assign inflight_down = (decrement && entries[other].inflight != '0) ? entries[other].inflight - 1'b1
                                                                         : entries[other].inflight;
    assign inflight_new = (increment && inflight_down != '1) ? inflight_down + 1'b1 : inflight_down;

    assign touched = path == PATH_BITS'(other);
    assign updated = run & touched;
    assign draining = updated ? draining_after : entries[other].weight < cfg.weight_floor;
    assign reroute = touched & draining & inflight_new == '0;

    assign rerouted[other] = reroute;

    assign new_entries[other].inflight = inflight_new;
    assign new_entries[other].entropy_offset = (reroute && reroute_found) ? reroute_offset
                                                                          : entries[other].entropy_offset;

    assign new_entries[other].weight = reroute ? cfg.weight_init : updated ? weight_new : entries[other].weight;
    assign new_entries[other].srtt = reroute ? '0 : updated ? srtt_new : entries[other].srtt;
  end

  // Reroute guard
  // Every reroute of the flow, the event's own included, quarantines the group of the offset that
  // it releases. A count of 0 does not show that no retransmission will repeat a packet sent on
  // that offset, since the usage rules let a retransmission follow its original's acknowledgment.
  assign quarantine_set = rerouted != '0;

  assign new_guard.reserved = 1'b0;
  assign new_guard.quarantine = quarantine_kept | (quarantine_set ? touched_group : '0);
  assign new_guard.quarantine_base = quarantine_set ? quarantine_base_new : guard.quarantine_base;

  // Bitmap
  assign set_bit = is_ack & ~stale & ~update_event.trimmed;
  assign clear_bit = ~is_ack & psn_current;

  for (genvar position = 0; position < BITMAP_BITS; position++) begin : g_bitmap
    logic hit;

    assign hit = psn[7:0] == 8'(position);
    assign new_bitmap[position] = hit ? (set_bit | (bitmap[position] & ~clear_bit)) : bitmap[position];
  end

  // Words to write back
  // An event changes the entries of its acknowledged or avoided path and of the path that it
  // takes, and one bitmap bit. Only an acknowledgment changes rate, base_rtt, floor and limit, and a
  // transmit request writes the flow state only when it quarantines an offset group. An
  // open request writes every word.
  for (genvar macro = 0; macro < SCOREBOARD_MACROS; macro++) begin : g_entry_words
    assign new_words[macro] = open_request | path[PATH_BITS-1:1] == (PATH_BITS - 1)'(macro)
                              | (~is_ack & update_path[PATH_BITS-1:1] == (PATH_BITS - 1)'(macro));
  end

  for (genvar macro = 0; macro < BITMAP_MACROS; macro++) begin : g_bitmap_words
    assign new_words[SCOREBOARD_MACROS + macro] = open_request | psn[7:6] == 2'(macro);
  end

  assign new_words[MACROS-1] = open_request | is_ack | quarantine_set;

  // Decision
  assign flow = {update_event.addr, slice_id};

  always_comb begin
    chosen_offset = new_entries[0].entropy_offset;
    for (int other = 1; other < PATHS; other++) begin
      if (update_path == PATH_BITS'(other)) begin
        chosen_offset = new_entries[other].entropy_offset;
      end
    end
  end

  always_comb begin
    decision = '0;
    decision.congested = risen_above_half;
    decision.retx = update_event.retx;
    decision.rate = new_rate;
    decision.entropy = cfg.entropy_base ^ {flow, chosen_offset};
    decision.path = update_path;
    decision.psn = update_event.psn;
    decision.flow = flow;
  end

  assign dec_push = update_valid & ~is_ack;

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  // A new packet must lie in the 256-packet window above the floor, or its bitmap bit aliases an outstanding one
  new_packet_in_window: assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      update_valid && !is_ack && !update_event.retx && !open_request |-> 12'(psn - new_floor) < 12'd256)
    else $error("transmit request outside the 256-packet window of its flow");
  assign dec_result.port = update_event.port;
  assign dec_result.data = decision;

  // Scan stage 1 inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_addr <= update_event.addr;
    scan_write_cursor <= is_ack | open_request;
    scan_open <= open_request;
    scan_hole <= is_ack & ~stale & ~update_event.trimmed;
    scan_trimmed <= is_ack & ~stale & update_event.trimmed;
    scan_trimmed_pos <= psn;
    scan_cursor <= cursor_read;
    scan_port <= update_event.port;
    scan_path <= path;
    scan_psn <= update_event.psn;
  end

endmodule
