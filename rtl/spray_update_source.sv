// Flow-wide figures for the update stage, from one candidate source of the flow's state
//
// The update stage takes the flow's state from the write-back register, the last write or the held
// read data. We compute these figures from each source in parallel and pick them with the same
// select, which keeps them out of the one-cycle loop through the write-back register.
module spray_update_source
  import spray_pkg::*;
(
  input  logic [11:0]             weight_floor,
  input  logic [7:0]              rise_threshold,
  input  logic [7:0]              reorder_threshold,
  input  logic [15:0]             lfsr_state,

  input  logic                    is_ack,
  input  logic [PATH_BITS-1:0]    path,
  input  logic [11:0]             psn,
  input  logic [11:0]             cum_psn,
  input  logic [7:0]              rtt,

  input  path_entry_t [PATHS-1:0] entries,
  input  logic [7:0]              base_rtt,
  input  logic [11:0]             floor,
  input  logic [11:0]             limit,
  input  reroute_guard_t          guard,

  output logic                    risen_above_half,
  output logic                    risen_half,
  output logic                    few_active,
  output logic [5:0]              reroute_offset,
  output logic                    reroute_found,
  output logic [15:0]             touched_group,
  output logic [15:0]             quarantine_kept,
  output logic [6:0]              quarantine_base_new,
  output logic [11:0]             floor_new,
  output logic [11:0]             limit_new,
  output logic                    stale,
  output logic                    psn_current
);

  localparam int CANDIDATES = 8;
  localparam int COUNT_BITS = $clog2(PATHS + 1);

  logic [8:0] base_mark;
  logic [8:0] sample_mark;
  logic [PATHS-1:0] active;
  logic [PATHS-1:0] risen;
  logic [COUNT_BITS-1:0] risen_count;
  logic [COUNT_BITS-1:0] active_count;
  logic [5:0] offset [CANDIDATES];
  logic [CANDIDATES-1:0] in_use;
  logic [3:0] touched_offset_group;
  logic [CANDIDATES-1:0] held;
  logic [15:0] held_groups;
  logic [15:0] spare_groups;
  logic [5:0] spare_offset;
  logic spare_found;
  logic [6:0] base_from_floor;
  logic [6:0] base_from_cum;
  logic released_floor;
  logic released_cum;
  logic released;

  logic [11:0] cum_from_floor;
  logic cum_later;
  logic [11:0] psn_from_floor;
  logic [11:0] psn_from_cum;
  logic [11:0] reorder_point;
  logic [11:0] limit_from_floor;
  logic [11:0] limit_from_cum;
  logic [11:0] reorder_from_floor;
  logic [11:0] reorder_from_cum;
  logic reorder_later_cum;
  logic reorder_later_floor;
  logic below_floor_cum;
  logic below_floor_floor;
  logic reorder_later;
  logic below_floor;
  logic unused_bits;

  // Risen paths
  // A path has risen when its srtt exceeds min(base_rtt, rtt) + rise_threshold, and we compare
  // against both sums at once rather than take the minimum first.
  assign base_mark = 9'(base_rtt) + 9'(rise_threshold);
  assign sample_mark = 9'(rtt) + 9'(rise_threshold);

  for (genvar other = 0; other < PATHS; other++) begin : g_path
    logic over_base;
    logic over_sample;
    logic counted;

    assign active[other] = entries[other].weight >= weight_floor;
    assign over_base = 9'(entries[other].srtt) > base_mark;
    assign over_sample = is_ack & (9'(entries[other].srtt) > sample_mark);
    assign counted = ~(is_ack & path == PATH_BITS'(other));
    assign risen[other] = active[other] & counted & (over_base | over_sample);
  end

  always_comb begin
    risen_count = '0;
    active_count = '0;
    for (int other = 0; other < PATHS; other++) begin
      risen_count = risen_count + COUNT_BITS'(risen[other]);
      active_count = active_count + COUNT_BITS'(active[other]);
    end
  end

  assign risen_above_half = risen_count > COUNT_BITS'(PATHS / 2);
  assign risen_half = risen_count == COUNT_BITS'(PATHS / 2);
  assign few_active = active_count <= COUNT_BITS'(4);

  // Reroute candidates
  // A candidate whose group of four offsets is quarantined counts as in use, so an offset that the
  // flow may still have packets on is not handed to another of its paths. The check takes the
  // quarantine as the event found it, before any release by the event's own floor.
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic [PATHS-1:0] match;
    logic quarantined;

    assign offset[candidate] = lfsr_state[candidate +: 6];

    for (genvar other = 0; other < PATHS; other++) begin : g_path
      assign match[other] = entries[other].entropy_offset == offset[candidate];
    end

    assign quarantined = guard.quarantine[offset[candidate][5:2]];
    assign held[candidate] = match != '0;
    assign in_use[candidate] = held[candidate] | quarantined;
  end

  // Spare offset
  // When the quarantine blocks all eight candidates we take the first offset of the lowest group
  // that is neither quarantined nor holds a path's offset, because a rerouted path should show a
  // new offset. With no such group the path keeps its own offset, as it does when all eight
  // candidates are held, since any other offset may be one that a retransmission still repeats.
  always_comb begin
    held_groups = '0;
    for (int other = 0; other < PATHS; other++) begin
      held_groups = held_groups | (16'(1) << entries[other].entropy_offset[5:2]);
    end
  end

  assign spare_groups = ~guard.quarantine & ~held_groups;
  assign spare_found = (guard.quarantine != '0) & (spare_groups != '0);

  always_comb begin
    spare_offset = offset[0];
    for (int group = 15; group >= 0; group--) begin
      if (spare_groups[group]) begin
        spare_offset = {4'(group), 2'b00};
      end
    end
  end

  always_comb begin
    reroute_offset = spare_offset;
    reroute_found = spare_found;
    for (int candidate = CANDIDATES - 1; candidate >= 0; candidate--) begin
      if (!in_use[candidate]) begin
        reroute_offset = offset[candidate];
        reroute_found = 1'b1;
      end
    end
  end

  // Group of the touched path's offset
  always_comb begin
    touched_offset_group = entries[0].entropy_offset[5:2];
    for (int other = 1; other < PATHS; other++) begin
      if (path == PATH_BITS'(other)) begin
        touched_offset_group = entries[other].entropy_offset[5:2];
      end
    end
  end

  assign touched_group = 16'(1) << touched_offset_group;

  // Floor and stale check
  // Distances are taken from both the old floor and cum_psn, so the choice of the new floor does not
  // sit in front of the subtractions.
  assign cum_from_floor = cum_psn - floor;
  assign cum_later = is_ack & ~cum_from_floor[11];
  assign floor_new = cum_later ? cum_psn : floor;

  assign psn_from_floor = psn - floor;
  assign psn_from_cum = psn - cum_psn;
  assign stale = cum_later ? psn_from_cum[11] : psn_from_floor[11];
  assign psn_current = ~psn_from_floor[11];
  assign unused_bits = ^{cum_from_floor[10:0], psn_from_floor[10:0], psn_from_cum[10:0], lfsr_state[15:13],
                       guard.reserved, base_from_floor[3:0], base_from_cum[3:0]};

  // Quarantine release
  // Distances are in units of 32 from quarantine_base, which lies 9 units above the floor when it
  // is set. The mask is released at a distance of 64 to 111 units, that is once the floor is at
  // least 2,048 above the base. The floor rises by at most 8 units an event, so it cannot step over
  // the window, and the start at -9 (119) lies outside it. Both choices of the new floor are judged
  // at once, as for the limit.
  assign base_from_floor = floor[11:5] - guard.quarantine_base;
  assign base_from_cum = cum_psn[11:5] - guard.quarantine_base;
  assign released_floor = base_from_floor[6] & ~(base_from_floor[5] & base_from_floor[4]);
  assign released_cum = base_from_cum[6] & ~(base_from_cum[5] & base_from_cum[4]);
  assign released = is_ack & (cum_later ? released_cum : released_floor);
  assign quarantine_kept = released ? '0 : guard.quarantine;
  assign quarantine_base_new = cum_later ? cum_psn[11:5] + 7'd9 : floor[11:5] + 7'd9;

  // Limit
  // A stale acknowledgment leaves the limit alone unless the floor has passed it, and then the
  // limit moves up to the floor, so the scan range never starts above its end.
  assign reorder_point = psn - 12'(reorder_threshold);
  assign limit_from_floor = limit - floor;
  assign limit_from_cum = limit - cum_psn;
  assign reorder_from_floor = reorder_point - floor;
  assign reorder_from_cum = reorder_point - cum_psn;

  // Both choices of the new floor are judged at once, and cum_later picks one, so that the compare
  // does not wait for the floor subtraction.
  assign reorder_later_cum = ~psn_from_cum[11] & ($signed(reorder_from_cum) > $signed(limit_from_cum));
  assign reorder_later_floor = ~psn_from_floor[11] & ($signed(reorder_from_floor) > $signed(limit_from_floor));
  assign below_floor_cum = reorder_later_cum ? reorder_from_cum[11] : limit_from_cum[11];
  assign below_floor_floor = reorder_later_floor ? reorder_from_floor[11] : limit_from_floor[11];
  assign reorder_later = cum_later ? reorder_later_cum : reorder_later_floor;
  assign below_floor = cum_later ? below_floor_cum : below_floor_floor;

  always_comb begin
    if (!is_ack) begin
      limit_new = limit;
    end else if (below_floor) begin
      limit_new = floor_new;
    end else if (reorder_later) begin
      limit_new = reorder_point;
    end else begin
      limit_new = limit;
    end
  end

endmodule
