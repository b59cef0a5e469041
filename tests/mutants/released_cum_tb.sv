`timescale 1ns/1ps
// A fresh quarantine outlasts an acknowledgment with cum_psn at the floor right behind another of its flow
module released_cum_tb;

  localparam string TEST = "released_cum";
  `include "fault_harness.svh"

  // weight_floor 1792, weight_init 2048, no raise, and one cut drains
  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 618;
  localparam longint START = 700;
  localparam int PACKETS = 2 * PATHS + 1;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int GROUPS = 16;
  localparam int SLICE = FLOW % SLICES;

  bit [15:0] entropy_base;
  bit received[longint];
  int offsets[PATHS];
  int quarantine = 0;
  int errors = 0;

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

  // First candidate that no path holds, quarantine aside
  function automatic int first_free(int state);
    for (int k = 0; k < CANDIDATES; k++) if (!held(candidate(state, k))) return candidate(state, k);
    return -1;
  endfunction

  // New offset under the quarantine, then a spare group, else the path keeps its own
  function automatic int reroute_offset(int state, int own);
    int groups = 0;
    for (int k = 0; k < CANDIDATES; k++)
      if (!held(candidate(state, k)) && !quarantined(candidate(state, k))) return candidate(state, k);
    if (quarantine == 0) return own;
    for (int p = 0; p < PATHS; p++) groups |= 1 << (offsets[p] >> 2);
    for (int g = 0; g < GROUPS; g++) if (!groups[g] && !quarantine[g]) return 4 * g;
    return own;
  endfunction

  function automatic string candidate_list(int state);
    string text = "";
    for (int k = 0; k < CANDIDATES; k++)
      text = {text, $sformatf(" %0d%s%s", candidate(state, k), held(candidate(state, k)) ? "h" : "",
                              quarantined(candidate(state, k)) ? "q" : "")};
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

  initial begin
    bit [63:0] original[longint];
    bit [63:0] word;
    bit [63:0] retransmission;
    bit [31:0] value;
    longint on_path[PATHS][$];
    longint first_edge;
    longint pair_edge;
    longint reroute_edge;
    longint at;
    longint x;
    longint y;
    int a;
    int b;
    int c;
    int o;
    int r;
    int state;
    int b_offset;

    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    reg_access(1'b0, ADDR_ENTROPY, 32'd0, value);
    entropy_base = value[15:0];
    idle(10);

    // Three packets on path a and two on every other path
    for (int p = 0; p < PATHS; p++) offsets[p] = p;
    a = -1;
    b = -1;
    c = -1;
    first_edge = cycle + SPACING;
    for (int j = 0; j < PACKETS; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < PACKETS; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      original[START + j] = word;
      on_path[path_of(word)].push_back(START + j);
    end
    for (int p = 0; p < PATHS; p++)
      if (on_path[p].size() == 3 && a < 0) a = p;
      else if (on_path[p].size() != 2)
        $fatal(1, "%s: path %0d took %0d packets, expected 3 on one path and 2 on the others", TEST, p,
               on_path[p].size());
    if (a < 0) $fatal(1, "%s: no path took three packets", TEST);
    o = offsets[a];
    x = on_path[a][0];
    y = on_path[a][1];
    $display("%s: flow %0d: path a %0d (offset %0d) carries X %0d, Y %0d and %0d", TEST, FLOW, a, o, x, y,
             on_path[a][2]);

    // a's third packet clean, Y retransmitted, then Y's original with ecn reroutes a with X out
    ack(0, on_path[a][2], a, 1'b0, at);
    tx_decided(0, FLOW, y, 1'b1, a, 1'b0, word);
    r = path_of(word);
    idle(SETTLE);
    ack(1, y, a, 1'b1, reroute_edge);
    state = reroute_state(SLICE, reroute_edge);
    offsets[a] = reroute_offset(state, o);
    quarantine |= 1 << (o >> 2);
    $display("%s: Y retransmitted on path %0d, its original with ecn on edge %0d reroutes a from offset %0d to %0d, group %0d quarantined",
             TEST, r, reroute_edge, o, offsets[a], o >> 2);

    // b and c, neither a nor the path of Y's retransmission
    for (int p = PATHS - 1; p >= 0; p--) if (p != a && p != r) b = p;
    for (int p = PATHS - 1; p >= 0; p--) if (p != a && p != r && p != b) c = p;
    $display("%s: path b %0d carries Z %0d and %0d, path c %0d carries %0d and %0d", TEST, b, on_path[b][0],
             on_path[b][1], c, on_path[c][0], on_path[c][1]);

    // b's other packet and c's first acknowledged on one edge. The second takes the flow's state from
    // the write-back register and judges the release from its cum_psn, which is at the floor and so
    // 9 units below the quarantine base.
    received[on_path[b][1]] = 1'b1;
    received[on_path[c][0]] = 1'b1;
    pair_edge = cycle + SPACING;
    while (cycle < pair_edge - 1) @(negedge clk);
    req_data[0] = ack_word(FLOW, on_path[b][1], cum_of(), b);
    req_data[1] = ack_word(FLOW, on_path[c][0], cum_of(), c);
    req_valid[0] = 1'b1;
    req_valid[1] = 1'b1;
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_valid[1] = 1'b0;
    if (!taken[0] || !taken[1])
      $fatal(1, "%s: psn %0d and %0d not taken together on edge %0d, so the case was not reached", TEST,
             on_path[b][1], on_path[c][0], pair_edge);
    idle(SETTLE);

    // Z with ecn on an edge whose first candidate that no path holds is a's old offset
    reroute_edge = cycle + 4;
    state = reroute_state(SLICE, reroute_edge);
    while (first_free(state) != o) begin
      reroute_edge++;
      state = lfsr_step(state);
      if (reroute_edge > cycle + LFSR_PERIOD)
        $fatal(1, "%s: no LFSR state gives offset %0d as the first candidate that no path holds", TEST, o);
    end
    b_offset = reroute_offset(state, offsets[b]);
    $display("%s: Z acknowledged with ecn on edge %0d (%0d after the first ready edge), candidates%s (h held, q quarantined): b should take %0d, not %0d",
             TEST, reroute_edge, reroute_edge - ready_edge, candidate_list(state), b_offset, o);
    received[on_path[b][0]] = 1'b1;
    present_at(1, ack_word(FLOW, on_path[b][0], cum_of(), b, 1'b1, 1'b0), reroute_edge);
    idle(SETTLE);

    // X retransmitted avoiding a. Only the rerouted b has no packet in flight.
    tx_decided(1, FLOW, x, 1'b1, a, 1'b0, retransmission);
    $display("%s: X (psn %0d): original on path %0d entropy %h, retransmission avoiding path %0d on path %0d entropy %h (offset %0d)",
             TEST, x, a, entropy_of(original[x]), a, path_of(retransmission), entropy_of(retransmission),
             offset_of(retransmission));
    if (path_of(retransmission) != b)
      $fatal(1, "%s: the retransmission took path %0d, not the rerouted path b %0d, so the case was not reached", TEST,
             path_of(retransmission), b);

    if (offset_of(retransmission) != b_offset) begin
      errors++;
      $display("%s: b was rerouted to offset %0d, expected %0d with group %0d quarantined", TEST,
               offset_of(retransmission), b_offset, o >> 2);
    end
    if (entropy_of(retransmission) == entropy_of(original[x])) begin
      errors++;
      $display("%s: X retransmitted with entropy %h, the entropy of its original, because the quarantine of offset %0d was released early",
               TEST, entropy_of(retransmission), o);
    end
    if (errors == 0) begin
      $display("RELEASED CUM PASS");
      $finish;
    end
    $display("RELEASED CUM FAIL");
    $fatal(1, "%s: a retransmission must leave on a different path (entropy) from its original", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
