`timescale 1ns/1ps
// A reroute right behind another event of its flow in slice 7 takes candidate 6 when that is the first one free
module candidate_quarantine_tb;

  localparam string TEST = "candidate_quarantine";
  `include "fault_harness.svh"

  // weight_floor 1792, weight_init 2048, no raise, and one cut drains
  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 623;
  localparam longint START = 300;
  localparam int PACKETS = 2 * PATHS + 1;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int TARGET = 6;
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

  // Index of the first candidate neither held nor quarantined, else -1
  function automatic int first_open(int state);
    for (int k = 0; k < CANDIDATES; k++)
      if (!held(candidate(state, k)) && !quarantined(candidate(state, k))) return k;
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
    bit [63:0] word;
    bit [31:0] value;
    longint on_path[PATHS][$];
    longint first_edge;
    longint pair_edge;
    longint at;
    int b;
    int c;
    int o;
    int state;

    power_up();
    check_paths();
    if (SLICE != SLICES - 1) $fatal(1, "%s: flow %0d lies in slice %0d, not the last", TEST, FLOW, SLICE);
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    reg_access(1'b0, ADDR_ENTROPY, 32'd0, value);
    entropy_base = value[15:0];
    idle(10);

    // Three packets on one path and two on every other path, all at their initial offsets
    for (int p = 0; p < PATHS; p++) offsets[p] = p;
    first_edge = cycle + SPACING;
    for (int j = 0; j < PACKETS; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < PACKETS; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      if (offset_of(word) != path_of(word))
        $fatal(1, "%s: psn %0d on path %0d shows offset %0d, expected the initial offset", TEST, START + j,
               path_of(word), offset_of(word));
      on_path[path_of(word)].push_back(START + j);
    end
    b = -1;
    c = -1;
    for (int p = 0; p < PATHS; p++) begin
      if (on_path[p].size() < 2 || on_path[p].size() > 3)
        $fatal(1, "%s: path %0d took %0d packets, expected two or three", TEST, p, on_path[p].size());
      if (on_path[p].size() == 2 && b < 0) b = p;
      else if (c < 0) c = p;
    end
    if (b < 0 || c < 0) $fatal(1, "%s: no path took exactly two packets", TEST);
    o = offsets[b];
    $display("%s: flow %0d in slice %0d: path b %0d carries Z %0d and %0d, path c %0d carries %0d first", TEST, FLOW,
             SLICE, b, on_path[b][0], on_path[b][1], c, on_path[c][0]);

    // Z acknowledged clean, so b has one packet left in flight
    ack(0, on_path[b][0], b, 1'b0, at);

    // c's first packet on ack0 and b's last with ecn on ack1, taken on one edge. The second is
    // issued a cycle behind the first, so it reads the flow's state from the write-back register and
    // sees the LFSR state of the next edge. We wait for a state in which candidate 6 is the first one
    // free.
    pair_edge = cycle + SPACING;
    state = reroute_state(SLICE, pair_edge + 1);
    while (first_open(state) != TARGET) begin
      pair_edge++;
      state = lfsr_step(state);
      if (pair_edge > cycle + LFSR_PERIOD)
        $fatal(1, "%s: no LFSR state has candidate %0d as the first one free", TEST, TARGET);
    end
    $display("%s: pair on edge %0d (%0d after the first ready edge), candidates%s (h held, q quarantined)", TEST,
             pair_edge, pair_edge - ready_edge, candidate_list(state));
    received[on_path[c][0]] = 1'b1;
    received[on_path[b][1]] = 1'b1;
    while (cycle < pair_edge - 1) @(negedge clk);
    req_data[0] = ack_word(FLOW, on_path[c][0], cum_of(), c);
    req_data[1] = ack_word(FLOW, on_path[b][1], cum_of(), b, 1'b1, 1'b0);
    req_valid[0] = 1'b1;
    req_valid[1] = 1'b1;
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_valid[1] = 1'b0;
    if (!taken[0] || !taken[1])
      $fatal(1, "%s: psn %0d and %0d not taken together on edge %0d, so the case was not reached", TEST,
             on_path[c][0], on_path[b][1], pair_edge);
    offsets[b] = reroute_offset(state, o);
    quarantine |= 1 << (o >> 2);
    $display("%s: b rerouted from offset %0d, expected to take %0d", TEST, o, offsets[b]);
    idle(SETTLE);

    // A new packet, which only the drained b can take at the top score, shows b's offset
    tx_decided(0, FLOW, START + PACKETS, 1'b0, 15, 1'b0, word);
    $display("%s: psn %0d on path %0d entropy %h (offset %0d)", TEST, START + PACKETS, path_of(word),
             entropy_of(word), offset_of(word));
    if (path_of(word) != b)
      $fatal(1, "%s: psn %0d took path %0d, not the rerouted path b %0d, so the case was not reached", TEST,
             START + PACKETS, path_of(word), b);

    if (offset_of(word) != offsets[b]) begin
      errors++;
      $display("%s: b was rerouted to offset %0d, expected candidate %0d, offset %0d", TEST, offset_of(word), TARGET,
               offsets[b]);
    end
    if (errors == 0) begin
      $display("CANDIDATE QUARANTINE PASS");
      $finish;
    end
    $display("CANDIDATE QUARANTINE FAIL");
    $fatal(1, "%s: a reroute must take the first candidate that is neither held nor quarantined", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
