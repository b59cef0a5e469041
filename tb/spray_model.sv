// Reference model of the spray controller
package spray_model_pkg;
  import spray_pkg::*;

  localparam int FLOWS = SLICES * FLOWS_PER_SLICE;
  localparam int POSITIONS = 4096;
  localparam int HALF_RANGE = 2048;

  typedef struct {
    int weight_init;
    int weight_floor;
    int weight_step;
    int weight_cut_shift;
    int inflight_shift;
    int rtt_shift;
    int srtt_shift;
    int rise_threshold;
    int rate_init;
    int rate_step;
    int rate_cut_shift;
    int rate_min;
    int reorder_threshold;
    int entropy_base;
  } settings_t;

  // Register addresses
  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_STATUS = 16'h0004;
  localparam bit [15:0] ADDR_WEIGHT = 16'h0010;
  localparam bit [15:0] ADDR_WEIGHT_STEP = 16'h0014;
  localparam bit [15:0] ADDR_RTT = 16'h0018;
  localparam bit [15:0] ADDR_RATE = 16'h001C;
  localparam bit [15:0] ADDR_REORDER = 16'h0020;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam bit [15:0] ADDR_COUNTERS = 16'h0040;
  localparam int COUNTERS = 9;

  localparam bit [31:0] RESET_WEIGHT = 32'h0100_0800;
  localparam bit [31:0] RESET_WEIGHT_STEP = 32'h0501_0010;
  localparam bit [31:0] RESET_RTT = 32'h0010_0304;
  localparam bit [31:0] RESET_RATE = 32'h0802_0180;
  localparam bit [31:0] RESET_REORDER = 32'h0000_0020;
  localparam bit [31:0] RESET_ENTROPY = 32'h0000_0000;

  localparam bit [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h02};

  function automatic bit [31:0] register_mask(bit [15:0] addr);
    case (addr)
      ADDR_WEIGHT: return 32'h0FFF_0FFF;
      ADDR_WEIGHT_STEP: return 32'h0707_0FFF;
      ADDR_RTT: return 32'h00FF_070F;
      ADDR_RATE: return 32'hFF07_FFFF;
      ADDR_REORDER: return 32'h0000_00FF;
      ADDR_ENTROPY: return 32'h0000_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_reset(bit [15:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_WEIGHT: return RESET_WEIGHT;
      ADDR_WEIGHT_STEP: return RESET_WEIGHT_STEP;
      ADDR_RTT: return RESET_RTT;
      ADDR_RATE: return RESET_RATE;
      ADDR_REORDER: return RESET_REORDER;
      ADDR_ENTROPY: return RESET_ENTROPY;
      default: return 32'h0;
    endcase
  endfunction

  function automatic settings_t decode_settings(bit [31:0] weight, bit [31:0] step, bit [31:0] rtt,
                                                bit [31:0] rate, bit [31:0] reorder,
                                                bit [31:0] entropy);
    settings_t s;
    s.weight_init = int'(weight[11:0]);
    s.weight_floor = int'(weight[27:16]);
    s.weight_step = int'(step[11:0]);
    s.weight_cut_shift = int'(step[18:16]);
    s.inflight_shift = int'(step[26:24]);
    s.rtt_shift = int'(rtt[3:0]);
    s.srtt_shift = int'(rtt[10:8]);
    s.rise_threshold = int'(rtt[23:16]);
    s.rate_init = int'(rate[7:0]);
    s.rate_step = int'(rate[15:8]);
    s.rate_cut_shift = int'(rate[18:16]);
    s.rate_min = int'(rate[31:24]);
    s.reorder_threshold = int'(reorder[7:0]);
    s.entropy_base = int'(entropy[15:0]);
    return s;
  endfunction

  function automatic settings_t reset_settings();
    return decode_settings(RESET_WEIGHT, RESET_WEIGHT_STEP, RESET_RTT, RESET_RATE, RESET_REORDER,
                           RESET_ENTROPY);
  endfunction

  // Position arithmetic modulo 4096, relative to floor
  function automatic int position(longint psn);
    return int'(psn & (POSITIONS - 1));
  endfunction

  function automatic int above(int x, int floor_position);
    int distance = (x - floor_position) & (POSITIONS - 1);
    if (distance >= HALF_RANGE) distance -= POSITIONS;
    return distance;
  endfunction

  // Reroute LFSR: taps 16, 15, 13 and 4, loaded with LFSR_SEED ^ slice in reset, one step a cycle
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;

  function automatic int lfsr_next(int state);
    int feedback = ((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1;
    return ((state << 1) | feedback) & 16'hFFFF;
  endfunction

  function automatic bit [23:0] widen_psn(bit [23:0] reference, int x);
    int delta = (x - int'(reference[11:0])) & (POSITIONS - 1);
    if (delta >= HALF_RANGE) delta -= POSITIONS;
    return reference + 24'(delta);
  endfunction

  // One accepted request
  class spray_event;
    bit is_ack = 0;
    int port = 0;
    int flow = 0;
    longint seq = 0;
    longint cycle = 0;
    int lookback = 0;
    bit [23:0] psn = '0;
    bit retx = 0;
    int avoid_path = 15;
    bit open = 0;
    bit [23:0] cum_psn = '0;
    int path = 0;
    bit [31:0] send_ts = '0;
    bit [31:0] ack_ts = '0;
    bit ecn = 0;
    bit trimmed = 0;
    settings_t cfg;
    int other_bases[$];
    longint tie_after = -1;
    longint lfsr_step = -1;

    function string describe();
      if (is_ack)
        return $sformatf("ack%0d#%0d@%0d flow %0d psn %0d cum %0d path %0d ts %0d->%0d%s%s",
                         port, seq, cycle, flow, psn, cum_psn, path, send_ts, ack_ts,
                         ecn ? " ecn" : "", trimmed ? " trimmed" : "");
      return $sformatf("txreq%0d#%0d@%0d flow %0d psn %0d%s%s lookback %0d%s", port, seq, cycle,
                       flow, psn, retx ? $sformatf(" retx avoid %0d", avoid_path) : "",
                       open ? " open" : "", lookback,
                       other_bases.size() > 0 ? $sformatf(" entropy base %h or %p", cfg.entropy_base, other_bases) : "");
    endfunction
  endclass

  class flow_state;
    int offset[PATHS];
    bit offset_known[PATHS];
    longint offset_step[PATHS];
    int offset_banned[PATHS][$];
    bit [15:0] released_groups;
    bit [31:0] sent_entropy[longint];
    int weight[PATHS];
    int srtt[PATHS];
    int inflight[PATHS];
    int rate;
    int base_rtt;
    int floor_position;
    int cursor;
    int limit;
    bit [255:0] bitmap;

    // Selection history, entry 0 the latest event
    int past_weight[2][PATHS];
    int past_inflight[2][PATHS];
    int past_path[2];
    int past_count;

    function new();
      init(0, reset_settings());
      past_weight = '{default: '{default: 0}};
      past_inflight = '{default: '{default: 0}};
      past_path = '{-1, -1};
      past_count = 0;
    endfunction

    function void init(int start, settings_t cfg);
      for (int p = 0; p < PATHS; p++) begin
        offset[p] = p;
        offset_known[p] = 1'b1;
        offset_step[p] = -1;
        offset_banned[p].delete();
        weight[p] = cfg.weight_init;
        srtt[p] = 0;
        inflight[p] = 0;
      end
      released_groups = '0;
      sent_entropy.delete();
      rate = cfg.rate_init;
      base_rtt = 255;
      floor_position = start;
      cursor = start;
      limit = start;
      bitmap = '1;
    endfunction

    function void remember(int path);
      past_weight[1] = past_weight[0];
      past_inflight[1] = past_inflight[0];
      past_path[1] = past_path[0];
      past_weight[0] = weight;
      past_inflight[0] = inflight;
      past_path[0] = path;
      if (past_count < 2) past_count++;
    endfunction

    function int active_count(settings_t cfg);
      int count = 0;
      for (int p = 0; p < PATHS; p++) if (weight[p] >= cfg.weight_floor) count++;
      return count;
    endfunction

    function bit risen(int p, settings_t cfg);
      return weight[p] >= cfg.weight_floor && srtt[p] > base_rtt + cfg.rise_threshold;
    endfunction

    function int risen_count(settings_t cfg);
      int count = 0;
      for (int p = 0; p < PATHS; p++) if (risen(p, cfg)) count++;
      return count;
    endfunction
  endclass

  class rtx_expect;
    bit [63:0] data = '0;
    spray_event cause;
  endclass

  class spray_model;
    flow_state flows[FLOWS];
    spray_event pending[FLOWS][$];
    bit [63:0] seen_dec[2][FLOWS][$];
    longint seen_dec_cycle[2][FLOWS][$];
    bit [63:0] seen_rtx[2][FLOWS][$];
    longint seen_rtx_cycle[2][FLOWS][$];
    rtx_expect want_rtx[2][FLOWS][$];
    int owed;
    int errors;
    int max_report;
    longint decisions_checked;
    longint retransmits_checked;
    longint reroutes;
    longint offsets_learned;
    longint flow_cuts;
    longint weight_cuts;
    longint trimmed_flow_wide_cuts;
    longint holes;
    longint trims;
    longint stale_acks;
    longint lookback_used[3];
    longint rotations_checked;
    longint offsets_predicted;

    // The LFSR's cycle from LFSR_SEED, and where each slice's seed lies on it
    int lfsr_sequence[LFSR_PERIOD];
    int lfsr_start[SLICES];

    // Retransmit requests matched, per flow: the word and the PSN of the acknowledgment behind it
    bit [63:0] rtx_log[FLOWS][$];
    bit [23:0] rtx_cause[FLOWS][$];

    // Tie-break rotation: the last transmit request of each slice, and paths by sequence number
    longint last_tx_seq[SLICES];
    bit last_tx_tied[SLICES];
    int path_by_seq[longint];
    longint tie_before[longint];

    function new();
      for (int f = 0; f < FLOWS; f++) flows[f] = new();
      owed = 0;
      errors = 0;
      max_report = 20;
      decisions_checked = 0;
      retransmits_checked = 0;
      reroutes = 0;
      offsets_learned = 0;
      flow_cuts = 0;
      weight_cuts = 0;
      trimmed_flow_wide_cuts = 0;
      holes = 0;
      trims = 0;
      stale_acks = 0;
      lookback_used = '{0, 0, 0};
      rotations_checked = 0;
      offsets_predicted = 0;
      for (int s = 0; s < SLICES; s++) begin
        last_tx_seq[s] = -1;
        last_tx_tied[s] = 0;
      end
      begin
        int state = LFSR_SEED;
        int place[int];
        for (int n = 0; n < LFSR_PERIOD; n++) begin
          lfsr_sequence[n] = state;
          place[state] = n;
          state = lfsr_next(state);
        end
        for (int s = 0; s < SLICES; s++) lfsr_start[s] = place[LFSR_SEED ^ s];
      end
    endfunction

    function int lfsr_state(int slice, longint step);
      return lfsr_sequence[(longint'(lfsr_start[slice]) + step) % LFSR_PERIOD];
    endfunction

    function void fail(string what);
      errors++;
      if (errors <= max_report) $display("MISMATCH %s", what);
    endfunction

    // Core reset: every flow back to its initial state at PSN 0
    function void reset(settings_t cfg);
      owed = 0;
      for (int f = 0; f < FLOWS; f++) begin
        flows[f].init(0, cfg);
        flows[f].past_count = 0;
        pending[f].delete();
        for (int port = 0; port < 2; port++) begin
          seen_dec[port][f].delete();
          seen_dec_cycle[port][f].delete();
          seen_rtx[port][f].delete();
          seen_rtx_cycle[port][f].delete();
          want_rtx[port][f].delete();
        end
        rtx_log[f].delete();
        rtx_cause[f].delete();
      end
      for (int s = 0; s < SLICES; s++) begin
        last_tx_seq[s] = -1;
        last_tx_tied[s] = 0;
      end
      path_by_seq.delete();
      tie_before.delete();
    endfunction

    function void accept(spray_event e);
      // An open ties every path, so two opens in a row in one slice take consecutive paths
      if (!e.is_ack) begin
        int slice = e.flow % SLICES;
        bit tied = e.open && !(e.retx && e.avoid_path < PATHS);
        if (tied && last_tx_tied[slice]) begin
          e.tie_after = last_tx_seq[slice];
          tie_before[last_tx_seq[slice]] = e.seq;
        end
        last_tx_seq[slice] = e.seq;
        last_tx_tied[slice] = tied;
      end
      pending[e.flow].push_back(e);
      owed++;
      settle(e.flow);
    endfunction

    function void observe_decision(int port, bit [63:0] data, longint cycle);
      int flow = int'(data[9:0]);
      seen_dec[port][flow].push_back(data);
      seen_dec_cycle[port][flow].push_back(cycle);
      owed++;
      settle(flow);
    endfunction

    function void observe_retransmit(int port, bit [63:0] data, longint cycle);
      int flow = int'(data[9:0]);
      if (data[63:40] != 0)
        fail($sformatf("rtx%0d@%0d reserved bits not zero: %h", port, cycle, data));
      seen_rtx[port][flow].push_back(data);
      seen_rtx_cycle[port][flow].push_back(cycle);
      owed++;
      match_retransmits(port, flow);
    endfunction

    function void settle(int flow);
      while (pending[flow].size() > 0) begin
        spray_event e = pending[flow][0];
        if (e.is_ack) begin
          apply_ack(e);
        end else begin
          bit [63:0] data;
          longint cycle;
          if (seen_dec[e.port][flow].size() == 0) return;
          data = seen_dec[e.port][flow].pop_front();
          cycle = seen_dec_cycle[e.port][flow].pop_front();
          owed--;
          apply_tx(e, data, cycle);
        end
        void'(pending[flow].pop_front());
        owed--;
      end
    endfunction

    function void match_retransmits(int port, int flow);
      while (want_rtx[port][flow].size() > 0 && seen_rtx[port][flow].size() > 0) begin
        rtx_expect want = want_rtx[port][flow].pop_front();
        bit [63:0] seen = seen_rtx[port][flow].pop_front();
        longint cycle = seen_rtx_cycle[port][flow].pop_front();
        owed -= 2;
        retransmits_checked++;
        rtx_log[flow].push_back(seen);
        rtx_cause[flow].push_back(want.cause.psn);
        if (seen != want.data)
          fail($sformatf("rtx%0d@%0d flow %0d: seen psn %0d path %0d reason %0d, expected psn %0d path %0d reason %0d from %s",
                         port, cycle, flow, seen[33:10], seen[37:34], seen[39:38], want.data[33:10],
                         want.data[37:34], want.data[39:38], want.cause.describe()));
      end
    endfunction

    // Selection: a best eligible path in the state without the last k events
    function bit score_best(flow_state s, spray_event e, int chosen, int k, ref string note);
      int weights[PATHS];
      int counts[PATHS];
      bit eligible[PATHS];
      int excluded[$];
      int best;
      bit any;
      if (k == 0) begin
        weights = s.weight;
        counts = s.inflight;
      end else begin
        weights = s.past_weight[k-1];
        counts = s.past_inflight[k-1];
        for (int j = 0; j < k; j++) if (s.past_path[j] >= 0) excluded.push_back(s.past_path[j]);
      end
      for (int drop = 0; drop < 2; drop++) begin
        any = 0;
        for (int p = 0; p < PATHS; p++) begin
          eligible[p] = weights[p] >= e.cfg.weight_floor;
          if (e.retx && p == e.avoid_path) eligible[p] = 0;
          if (drop == 0) foreach (excluded[j]) if (excluded[j] == p) eligible[p] = 0;
          if (eligible[p]) any = 1;
        end
        if (any) break;
      end
      best = 0;
      any = 0;
      for (int p = 0; p < PATHS; p++) begin
        int score = weights[p] - (counts[p] << e.cfg.inflight_shift);
        if (eligible[p] && (!any || score > best)) begin
          best = score;
          any = 1;
        end
      end
      note = {note, $sformatf(" [k=%0d", k)};
      for (int p = 0; p < PATHS; p++)
        note = {note, $sformatf(" %0d:%0d/%0d%s", p, weights[p], counts[p], eligible[p] ? "" : "x")};
      note = {note, "]"};
      if (chosen >= PATHS || !eligible[chosen]) return 0;
      return weights[chosen] - (counts[chosen] << e.cfg.inflight_shift) == best;
    endfunction

    function bit selection_ok(flow_state s, spray_event e, int chosen, ref string note);
      int depth;
      if (e.open) begin
        note = " [open]";
        return chosen < PATHS && !(e.retx && chosen == e.avoid_path);
      end
      depth = e.lookback < s.past_count ? e.lookback : s.past_count;
      for (int k = 0; k <= depth; k++) begin
        if (score_best(s, e, chosen, k, note)) begin
          lookback_used[k]++;
          return 1;
        end
      end
      return 0;
    endfunction

    function void check_rotation(longint first, longint second, string where);
      rotations_checked++;
      if (path_by_seq[second] != (path_by_seq[first] + 1) % PATHS)
        fail($sformatf("%s: open #%0d took path %0d right after open #%0d on path %0d in its slice, expected path %0d",
                       where, second, path_by_seq[second], first, path_by_seq[first],
                       (path_by_seq[first] + 1) % PATHS));
      path_by_seq.delete(first);
      tie_before.delete(first);
    endfunction

    // Drain rule
    // With the event's LFSR step known, the new offset is the first of the eight candidates that no
    // path uses. A candidate in a group of four offsets (offset[5:2]) that the flow has left by an
    // earlier reroute since its initial state may be quarantined, and with no free candidate the
    // path may take a spare offset instead of keeping its own. In those cases, without the step,
    // or with an offset still unknown, the next decision on the path shows the offset, which no
    // other path may hold.
    function void drain(flow_state s, int p, spray_event e);
      settings_t cfg = e.cfg;
      bit all_known = 1;
      int chosen = -1;
      bit [15:0] left_group;
      if (p >= PATHS) return;
      if (s.weight[p] >= cfg.weight_floor || s.inflight[p] != 0) return;
      for (int q = 0; q < PATHS; q++) if (!s.offset_known[q]) all_known = 0;
      left_group = s.offset_known[p] ? 16'(1) << (s.offset[p] >> 2) : '1;
      s.weight[p] = cfg.weight_init;
      s.srtt[p] = 0;
      reroutes++;
      if (e.lfsr_step >= 0 && all_known) begin
        int state = lfsr_state(e.flow % SLICES, e.lfsr_step);
        for (int k = 0; k < CANDIDATES && chosen < 0; k++) begin
          int candidate = (state >> k) & 63;
          bit used = 0;
          for (int q = 0; q < PATHS; q++) if (s.offset[q] == candidate) used = 1;
          if (!used) chosen = candidate;
        end
      end
      if (e.lfsr_step >= 0 && all_known &&
          (chosen >= 0 ? !s.released_groups[chosen >> 2] : s.released_groups == '0)) begin
        if (chosen >= 0) s.offset[p] = chosen;
        s.offset_step[p] = e.lfsr_step;
        offsets_predicted++;
        s.released_groups |= left_group;
        return;
      end
      s.released_groups |= left_group;
      s.offset_banned[p].delete();
      for (int q = 0; q < PATHS; q++)
        if (q != p && s.offset_known[q]) s.offset_banned[p].push_back(s.offset[q]);
      s.offset_known[p] = 0;
    endfunction

    // Transmit request update with the chosen path
    function void update_tx(flow_state s, spray_event e, int chosen);
      s.remember(chosen);
      if (e.open) s.init(position(e.psn), e.cfg);
      if (e.retx && e.avoid_path < PATHS && s.inflight[e.avoid_path] > 0)
        s.inflight[e.avoid_path]--;
      if (s.inflight[chosen] < 63) s.inflight[chosen]++;
      if (above(position(e.psn), s.floor_position) >= 0) s.bitmap[e.psn[7:0]] = 1'b0;
      drain(s, e.avoid_path, e);
    endfunction

    function void apply_tx(spray_event e, bit [63:0] data, longint cycle);
      flow_state s = flows[e.flow];
      decision_word_t seen = data;
      int chosen = int'(seen.path);
      string note = "";
      string where;
      bit [15:0] entropy;
      bit entropy_ok;
      int offset_seen;
      bit congested;

      decisions_checked++;
      where = $sformatf("dec%0d@%0d for %s", e.port, cycle, e.describe());

      if (!selection_ok(s, e, chosen, note))
        fail($sformatf("%s: path %0d is not a best eligible path%s", where, chosen, note));
      if (e.open) path_by_seq[e.seq] = chosen;
      if (e.tie_after >= 0 && path_by_seq.exists(e.tie_after))
        check_rotation(e.tie_after, e.seq, where);
      if (tie_before.exists(e.seq) && path_by_seq.exists(tie_before[e.seq]))
        check_rotation(e.seq, tie_before[e.seq], where);
      if (chosen >= PATHS) begin
        s.remember(-1);
        return;
      end
      update_tx(s, e, chosen);

      // Entropy, learning a rerouted offset on first use
      offset_seen = int'(seen.entropy[5:0] ^ 6'(e.cfg.entropy_base));
      if (!s.offset_known[chosen]) begin
        bit fresh = seen.entropy[15:6] == (e.flow[9:0] ^ 10'(e.cfg.entropy_base >> 6));
        foreach (e.other_bases[j])
          if (!fresh && seen.entropy[15:6] == (e.flow[9:0] ^ 10'(e.other_bases[j] >> 6))) begin
            fresh = 1;
            offset_seen = int'(seen.entropy[5:0] ^ 6'(e.other_bases[j]));
          end
        for (int j = 0; j < s.offset_banned[chosen].size(); j++)
          if (s.offset_banned[chosen][j] == offset_seen) fresh = 0;
        for (int q = 0; q < PATHS; q++)
          if (q != chosen && s.offset_known[q] && s.offset[q] == offset_seen) fresh = 0;
        if (!fresh)
          fail($sformatf("%s: rerouted path %0d shows offset %0d (entropy %h), already in use or not new (offsets%s)",
                         where, chosen, offset_seen, seen.entropy, offsets_text(s)));
        s.offset[chosen] = offset_seen;
        s.offset_known[chosen] = 1;
        s.offset_banned[chosen].delete();
        offsets_learned++;
      end
      entropy = 16'(e.cfg.entropy_base) ^ {e.flow[9:0], 6'(s.offset[chosen])};
      entropy_ok = seen.entropy == entropy;
      foreach (e.other_bases[j])
        if (seen.entropy == (16'(e.other_bases[j]) ^ {e.flow[9:0], 6'(s.offset[chosen])}))
          entropy_ok = 1;

      congested = s.risen_count(e.cfg) > PATHS / 2;

      if (!entropy_ok && s.offset_step[chosen] >= 0)
        fail($sformatf("%s: rerouted path %0d shows offset %0d (entropy %h), but the LFSR at step %0d (state %h) gives %0d (offsets%s)",
                       where, chosen, offset_seen, seen.entropy, s.offset_step[chosen],
                       lfsr_state(e.flow % SLICES, s.offset_step[chosen]), s.offset[chosen], offsets_text(s)));
      s.offset_step[chosen] = -1;

      // A retransmission never leaves with the entropy of the transmission that it repeats, the
      // last one on avoid_path, while entropy_base stays the same
      if (e.retx && e.avoid_path < PATHS && e.other_bases.size() == 0 &&
          s.sent_entropy.exists(longint'(e.psn) * PATHS + e.avoid_path)) begin
        bit [31:0] earlier = s.sent_entropy[longint'(e.psn) * PATHS + e.avoid_path];
        if (earlier[31:16] == 16'(e.cfg.entropy_base) && earlier[15:0] == seen.entropy)
          fail($sformatf("%s: the retransmission on path %0d left with the entropy %h of the transmission on path %0d that it repeats",
                         where, chosen, seen.entropy, e.avoid_path));
      end
      if (e.other_bases.size() == 0)
        s.sent_entropy[longint'(e.psn) * PATHS + chosen] = {16'(e.cfg.entropy_base), seen.entropy};

      if (seen.flow != e.flow[9:0] || seen.psn != e.psn || seen.retx != e.retx || !entropy_ok ||
          int'(seen.rate) != s.rate || seen.congested != congested)
        fail($sformatf("%s: seen flow %0d psn %0d retx %0d path %0d entropy %h rate %0d congested %0d, expected flow %0d psn %0d retx %0d entropy %h rate %0d congested %0d",
                       where, seen.flow, seen.psn, seen.retx, seen.path, seen.entropy, seen.rate,
                       seen.congested, e.flow, e.psn, e.retx, entropy, s.rate, congested));
    endfunction

    // Producer side, for a behavioural stand-in of the design
    rtx_expect produced[$];
    bit producing = 0;
    int lfsr = 16'hACE1;

    function bit [63:0] produce_tx(spray_event e);
      flow_state s = flows[e.flow];
      decision_word_t word = '0;
      int best = -1;
      int best_score = 0;
      for (int p = 0; p < PATHS; p++) begin
        int score = s.weight[p] - (s.inflight[p] << e.cfg.inflight_shift);
        if (e.open) score = 0;
        else if (s.weight[p] < e.cfg.weight_floor) continue;
        if (e.retx && p == e.avoid_path) continue;
        if (best < 0 || score > best_score) begin
          best = p;
          best_score = score;
        end
      end
      update_tx(s, e, best);
      for (int p = 0; p < PATHS; p++)
        if (!s.offset_known[p]) begin
          bit used;
          do begin
            lfsr = ((lfsr << 1) | (((lfsr >> 15) ^ (lfsr >> 13) ^ (lfsr >> 12) ^ (lfsr >> 10)) & 1)) & 16'hFFFF;
            used = 0;
            for (int q = 0; q < PATHS; q++) if (s.offset_known[q] && s.offset[q] == (lfsr & 63)) used = 1;
            for (int j = 0; j < s.offset_banned[p].size(); j++) if (s.offset_banned[p][j] == (lfsr & 63)) used = 1;
          end while (used);
          s.offset[p] = lfsr & 63;
          s.offset_known[p] = 1;
          s.offset_banned[p].delete();
        end
      word.flow = e.flow[9:0];
      word.psn = e.psn;
      word.path = 4'(best);
      word.entropy = 16'(e.cfg.entropy_base) ^ {e.flow[9:0], 6'(s.offset[best])};
      word.rate = 8'(s.rate);
      word.retx = e.retx;
      word.congested = s.risen_count(e.cfg) > PATHS / 2;
      return word;
    endfunction

    function bit produce_ack(spray_event e, output bit [63:0] word);
      producing = 1;
      produced.delete();
      apply_ack(e);
      producing = 0;
      if (produced.size() == 0) return 0;
      word = produced[0].data;
      return 1;
    endfunction

    function string offsets_text(flow_state s);
      string text = "";
      for (int p = 0; p < PATHS; p++)
        text = {text, s.offset_known[p] ? $sformatf(" %0d", s.offset[p]) : " ?"};
      return text;
    endfunction

    function void update_path(flow_state s, spray_event e, int r);
      int p = e.path;
      settings_t cfg = e.cfg;
      bit flow_wide;
      if (s.srtt[p] == 0) s.srtt[p] = r;
      else s.srtt[p] = s.srtt[p] + ((r - s.srtt[p]) >>> cfg.srtt_shift);

      flow_wide = s.risen_count(cfg) > PATHS / 2;
      if (flow_wide) begin
        int cut = s.rate - (s.rate >> cfg.rate_cut_shift);
        s.rate = cut > cfg.rate_min ? cut : cfg.rate_min;
        flow_cuts++;
      end

      // Under flow-wide congestion only a trimmed acknowledgment changes a weight
      if (e.trimmed || (!flow_wide && (e.ecn || s.risen(p, cfg)))) begin
        int cut = s.weight[p] - (s.weight[p] >> cfg.weight_cut_shift);
        if (cut < cfg.weight_floor && s.active_count(cfg) <= 4) cut = cfg.weight_floor;
        if (flow_wide) trimmed_flow_wide_cuts++;
        s.weight[p] = cut;
        weight_cuts++;
      end else if (!flow_wide) begin
        s.weight[p] = s.weight[p] + cfg.weight_step > 4095 ? 4095 : s.weight[p] + cfg.weight_step;
        s.rate = s.rate + cfg.rate_step > 255 ? 255 : s.rate + cfg.rate_step;
      end
    endfunction

    function void apply_ack(spray_event e);
      flow_state s = flows[e.flow];
      settings_t cfg = e.cfg;
      bit [31:0] elapsed = e.ack_ts - e.send_ts;
      bit [31:0] shifted = elapsed >> cfg.rtt_shift;
      int r = shifted > 255 ? 255 : int'(shifted);
      int p = e.path;
      int psn_position = position(e.psn);
      int cum_position = position(e.cum_psn);

      s.remember(-1);

      if (above(cum_position, s.floor_position) > 0) s.floor_position = cum_position;
      if (r < s.base_rtt) s.base_rtt = r;
      if (p < PATHS && s.weight[p] >= cfg.weight_floor) update_path(s, e, r);
      if (p < PATHS && s.inflight[p] > 0) s.inflight[p]--;
      drain(s, p, e);

      if (above(psn_position, s.floor_position) < 0) begin
        stale_acks++;
      end else begin
        int limit_above = above(s.limit, s.floor_position);
        int threshold_above = above((psn_position - cfg.reorder_threshold) & (POSITIONS - 1),
                                    s.floor_position);
        if (!e.trimmed) s.bitmap[e.psn[7:0]] = 1'b1;
        if (threshold_above > limit_above) limit_above = threshold_above;
        if (limit_above < 0) limit_above = 0;
        s.limit = (s.floor_position + limit_above) & (POSITIONS - 1);
        if (e.trimmed) begin
          expect_retransmit(e, e.psn, REASON_TRIMMED);
          trims++;
        end else begin
          int start = above(s.cursor, s.floor_position);
          int stop = limit_above < 256 ? limit_above : 256;
          if (start < 0) start = 0;
          for (int d = start; d < stop; d++) begin
            int hole = (s.floor_position + d) & (POSITIONS - 1);
            if (!s.bitmap[hole & 255]) begin
              expect_retransmit(e, widen_psn(e.psn, hole), REASON_HOLE);
              s.cursor = (hole + 1) & (POSITIONS - 1);
              holes++;
              break;
            end
          end
        end
      end

      if (above(s.cursor, s.floor_position) < 0) s.cursor = s.floor_position;
      if (above(s.limit, s.floor_position) < 0) s.limit = s.floor_position;
    endfunction

    function void expect_retransmit(spray_event e, bit [23:0] psn, bit [1:0] reason);
      retransmit_word_t word = '0;
      rtx_expect want = new();
      word.flow = e.flow[9:0];
      word.psn = psn;
      word.path = e.path[3:0];
      word.reason = reason;
      want.data = word;
      want.cause = e;
      if (producing) begin
        produced.push_back(want);
        return;
      end
      want_rtx[e.port][e.flow].push_back(want);
      owed++;
      match_retransmits(e.port, e.flow);
    endfunction

    // Work still owed: events not yet resolved and results on either side
    function int backlog();
      return owed;
    endfunction

    // A configuration write has started: unresolved events may see the new entropy base
    function void mark_other_base(int base);
      for (int f = 0; f < FLOWS; f++)
        for (int j = 0; j < pending[f].size(); j++) pending[f][j].other_bases.push_back(base);
    endfunction

    function void report_backlog();
      int shown = 0;
      for (int f = 0; f < FLOWS; f++) begin
        if (pending[f].size() > 0 && shown < 10) begin
          fail($sformatf("no decision for %s (%0d events waiting on flow %0d)",
                         pending[f][0].describe(), pending[f].size(), f));
          shown++;
        end
        for (int port = 0; port < 2; port++) begin
          for (int j = 0; j < want_rtx[port][f].size(); j++)
            if (shown < 10) begin
              fail($sformatf("rtx%0d flow %0d psn %0d reason %0d never seen, from %s", port, f,
                             want_rtx[port][f][j].data[33:10], want_rtx[port][f][j].data[39:38],
                             want_rtx[port][f][j].cause.describe()));
              shown++;
            end
          for (int j = 0; j < seen_rtx[port][f].size(); j++)
            if (shown < 10) begin
              fail($sformatf("rtx%0d@%0d flow %0d psn %0d path %0d reason %0d not expected", port,
                             seen_rtx_cycle[port][f][j], f, seen_rtx[port][f][j][33:10],
                             seen_rtx[port][f][j][37:34], seen_rtx[port][f][j][39:38]));
              shown++;
            end
          for (int j = 0; j < seen_dec[port][f].size(); j++)
            if (shown < 10) begin
              fail($sformatf("dec%0d@%0d flow %0d psn %0d without a transmit request", port,
                             seen_dec_cycle[port][f][j], f, seen_dec[port][f][j][33:10]));
              shown++;
            end
        end
      end
    endfunction

    // Peek for directed tests
    function int inflight_of(int flow, int p);
      return flows[flow].inflight[p];
    endfunction

    function int weight_of(int flow, int p);
      return flows[flow].weight[p];
    endfunction

    function int rate_of(int flow);
      return flows[flow].rate;
    endfunction

    function bit offsets_distinct(int flow);
      flow_state s = flows[flow];
      for (int p = 0; p < PATHS; p++)
        for (int q = p + 1; q < PATHS; q++)
          if (s.offset_known[p] && s.offset_known[q] && s.offset[p] == s.offset[q]) return 0;
      return 1;
    endfunction
  endclass
endpackage
