`timescale 1ns/1ps
// With every group quarantined or held, a reroute hands out no offset that a retransmission may repeat
module full_quarantine_tb;

  localparam string TEST = "full_quarantine";
  `include "fault_harness.svh"

  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 613;
  localparam longint START = 900;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int PACKETS = 2 * PATHS + 1;
  localparam int SLICE = FLOW % SLICES;
  localparam int GROUPS = 16;
  localparam int ROUND_LIMIT = 150;

  bit [15:0] entropy_base;
  bit received[longint];

  // The flow's offsets and quarantine as the reroutes leave them
  int offsets[PATHS];
  int quarantine = 0;

  // Reroute candidates
  function automatic int lfsr_step(int state);
    return ((state << 1) | (((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1)) & 16'hFFFF;
  endfunction

  function automatic int lfsr_state(int slice, longint steps);
    int state = LFSR_SEED ^ (slice & 7);
    for (longint n = 0; n < steps; n++) state = lfsr_step(state);
    return state;
  endfunction

  // State seen by an event accepted on a clk edge into an idle slice
  function automatic int reroute_state(int slice, longint edge_number);
    return lfsr_state(slice, LFSR_READY_STEP + edge_number - ready_edge);
  endfunction

  function automatic int candidate(int state, int k);
    return (state >> k) & 63;
  endfunction

  function automatic bit held(int offset);
    for (int p = 0; p < PATHS; p++) if (offsets[p] == offset) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit quarantined(int offset);
    return quarantine[offset >> 2];
  endfunction

  function automatic int spare_groups();
    int groups = 0;
    for (int p = 0; p < PATHS; p++) groups |= 1 << (offsets[p] >> 2);
    return ~(groups | quarantine) & 16'hFFFF;
  endfunction

  // New offset while a candidate or a spare group is free, else -1
  function automatic int reroute_offset(int state);
    int spare = spare_groups();
    for (int k = 0; k < CANDIDATES; k++)
      if (!held(candidate(state, k)) && !quarantined(candidate(state, k))) return candidate(state, k);
    if (quarantine != 0)
      for (int g = 0; g < GROUPS; g++) if (spare[g]) return 4 * g;
    return -1;
  endfunction

  // All candidates blocked, and the first that no path holds is offset
  function automatic bit fully_blocked_at(int state, int offset);
    int first = -1;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (!held(candidate(state, k)) && !quarantined(candidate(state, k))) return 1'b0;
      if (first < 0 && !held(candidate(state, k))) first = candidate(state, k);
    end
    return first == offset;
  endfunction

  function automatic string candidate_list(int state);
    string text = "";
    for (int k = 0; k < CANDIDATES; k++)
      text = {text, $sformatf(" %0d%s%s", candidate(state, k), held(candidate(state, k)) ? "h" : "",
                              quarantined(candidate(state, k)) ? "q" : "")};
    return text;
  endfunction

  function automatic string offset_list();
    string text = "";
    for (int p = 0; p < PATHS; p++) text = {text, $sformatf(" %0d:%0d", p, offsets[p])};
    return text;
  endfunction

  // Decision fields
  function automatic int path_of(bit [63:0] word);
    decision_word_t decision = word;
    return int'(decision.path);
  endfunction

  function automatic bit [15:0] entropy_of(bit [63:0] word);
    decision_word_t decision = word;
    return decision.entropy;
  endfunction

  function automatic int offset_of(bit [63:0] word);
    return int'((entropy_of(word) ^ entropy_base) & 16'h3F);
  endfunction

  // Receiver, with cum_psn as the first PSN not received
  function automatic longint cum_of();
    longint psn = START;
    while (received.exists(psn)) psn++;
    return psn;
  endfunction

  task automatic ack(int port, longint psn, int path, bit ecn, output longint at);
    received[psn] = 1'b1;
    present(port, ack_word(FLOW, psn, cum_of(), path, ecn), at);
    idle(SETTLE);
  endtask

  // A new packet, which must show the offset that the model holds for its path
  task automatic send(int port, longint psn, output int path);
    bit [63:0] word;
    tx_decided(port, FLOW, psn, 1'b0, 15, 1'b0, word);
    path = path_of(word);
    if (path >= PATHS || offset_of(word) != offsets[path])
      $fatal(1, "%s: psn %0d took path %0d with offset %0d, expected offset %0d (offsets%s, quarantine %h)", TEST, psn,
             path, offset_of(word), path < PATHS ? offsets[path] : -1, offset_list(), quarantine[15:0]);
    idle(SETTLE);
  endtask

  // An ecn acknowledgment that drains its path, which the model then reroutes
  task automatic reroute_ack(int port, longint psn, int path);
    longint at;
    int state;
    int chosen;
    ack(port, psn, path, 1'b1, at);
    state = reroute_state(SLICE, at);
    chosen = reroute_offset(state);
    if (chosen < 0)
      $fatal(1, "%s: the reroute of path %0d on edge %0d finds no free candidate and no spare group", TEST, path, at);
    quarantine |= 1 << (offsets[path] >> 2);
    offsets[path] = chosen;
  endtask

  initial begin
    int count[PATHS];
    bit [63:0] original[$];
    bit [63:0] word;
    bit [31:0] value;
    longint on_a[$];
    longint on_b[$];
    longint first_edge;
    longint next_psn;
    longint reroute_edge;
    longint at;
    int a;
    int b;
    int o;
    int path;
    int state;
    int rounds;
    bit [PATHS-1:0] loaded;

    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    reg_access(1'b0, ADDR_ENTROPY, 32'd0, value);
    entropy_base = value[15:0];
    idle(10);

    // The flow's packets, one every four cycles
    for (int p = 0; p < PATHS; p++) begin
      count[p] = 0;
      offsets[p] = p;
    end
    first_edge = cycle + SPACING;
    for (int j = 0; j < PACKETS; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < PACKETS; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      original.push_back(word);
      count[path_of(word)]++;
      if (offset_of(word) != offsets[path_of(word)])
        $fatal(1, "%s: psn %0d on path %0d shows offset %0d, expected the initial offset %0d", TEST, START + j,
               path_of(word), offset_of(word), path_of(word));
    end
    a = -1;
    for (int p = 0; p < PATHS; p++)
      if (count[p] == 3 && a < 0) a = p;
      else if (count[p] != 2) $fatal(1, "%s: path %0d took %0d packets, expected 3 on one path and 2 on the others",
                                      TEST, p, count[p]);
    if (a < 0) $fatal(1, "%s: no path took three packets", TEST);
    b = a == 0 ? 1 : 0;
    for (int j = 0; j < PACKETS; j++) begin
      if (path_of(original[j]) == a) on_a.push_back(START + j);
      if (path_of(original[j]) == b) on_b.push_back(START + j);
    end
    o = offsets[a];
    $display("%s: flow %0d: path a %0d carries X %0d (offset %0d, entropy %h), Y %0d and %0d, path b %0d carries Z %0d and %0d",
             TEST, FLOW, a, on_a[0], o, entropy_of(original[on_a[0] - START]), on_a[1], on_a[2], b, on_b[0], on_b[1]);

    // a's third packet clean, Y retransmitted, then Y's original with ecn reroutes a
    ack(0, on_a[2], a, 1'b0, at);
    tx_decided(0, FLOW, on_a[1], 1'b1, a, 1'b0, word);
    idle(SETTLE);
    reroute_ack(1, on_a[1], a);
    $display("%s: Y retransmitted on path %0d, Y's original with ecn rerouted a from offset %0d to %0d with X out, quarantine %h",
             TEST, path_of(word), o, offsets[a], quarantine[15:0]);

    // Y's retransmission and every other packet but X and Z
    ack(0, on_a[1], path_of(word), 1'b0, at);
    for (int j = 0; j < PACKETS; j++)
      if (path_of(original[j]) != a && START + j != on_b[0]) ack(j % 2, START + j, path_of(original[j]), 1'b0, at);

    // One packet and its ecn acknowledgment at a time, until no group is spare
    next_psn = START + PACKETS;
    rounds = 0;
    while (spare_groups() != 0) begin
      if (++rounds > ROUND_LIMIT)
        $fatal(1, "%s: groups %h still spare after %0d reroutes", TEST, spare_groups(), ROUND_LIMIT);
      send(rounds % 2, next_psn, path);
      if (path == b) $fatal(1, "%s: psn %0d took path b %0d, which has Z in flight", TEST, next_psn, b);
      reroute_ack(rounds % 2, next_psn, path);
      next_psn++;
    end
    $display("%s: %0d reroutes leave no spare group: quarantine %h, offsets%s", TEST, rounds, quarantine[15:0],
             offset_list());

    // One packet in flight on every path but b
    loaded = '0;
    for (int i = 0; i < PATHS - 1; i++) begin
      send(i % 2, next_psn, path);
      if (path == b || loaded[path]) $fatal(1, "%s: psn %0d took path %0d, which already has a packet in flight", TEST,
                                            next_psn, path);
      loaded[path] = 1'b1;
      next_psn++;
    end

    // Z with ecn on an edge where every candidate is held or quarantined and the first not held is o
    reroute_edge = cycle + 4;
    state = reroute_state(SLICE, reroute_edge);
    while (!fully_blocked_at(state, o)) begin
      reroute_edge++;
      state = lfsr_step(state);
      if (reroute_edge > cycle + LFSR_PERIOD)
        $fatal(1, "%s: no LFSR state blocks every candidate with offset %0d first among those not held", TEST, o);
    end
    $display("%s: Z acknowledged with ecn on edge %0d (%0d after the first ready edge), candidates%s (h held, q quarantined): all blocked, %0d first not held",
             TEST, reroute_edge, reroute_edge - ready_edge, candidate_list(state), o);
    received[on_b[0]] = 1'b1;
    present_at(1, ack_word(FLOW, on_b[0], cum_of(), b, 1'b1, 1'b0), reroute_edge);
    idle(SETTLE);

    // X retransmitted avoiding a. Only a rerouted b scores above the paths with a packet in flight.
    tx_decided(0, FLOW, on_a[0], 1'b1, a, 1'b0, word);
    $display("%s: X (psn %0d): original on path %0d entropy %h, retransmission avoiding path %0d on path %0d entropy %h (offset %0d)",
             TEST, on_a[0], a, entropy_of(original[on_a[0] - START]), a, path_of(word), entropy_of(word),
             offset_of(word));
    if (path_of(word) != b)
      $fatal(1, "%s: the retransmission took path %0d, not the rerouted path b %0d, so the case was not reached", TEST,
             path_of(word), b);
    $display("%s: b has offset %0d after its reroute by Z's acknowledgment (offset %0d before)", TEST, offset_of(word), offsets[b]);

    if (entropy_of(word) != entropy_of(original[on_a[0] - START])) begin
      $display("FULL QUARANTINE PASS");
      $finish;
    end
    $display("%s: X retransmitted with entropy %h, the entropy of its original, because b was given the quarantined offset %0d",
             TEST, entropy_of(word), o);
    $display("FULL QUARANTINE FAIL");
    $fatal(1, "%s: a retransmission must leave on a different path (entropy) from its original", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
