`timescale 1ns/1ps
// A lone reroute in slice 3 skips candidate 1 when path 0 holds it and candidate 0 is in use
module held_candidate_tb;

  localparam string TEST = "held_candidate";
  `include "fault_harness.svh"

  // weight_floor 1792, weight_init 2048, no raise, and one cut drains
  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 627;
  localparam int SLICE = 3;
  localparam longint START = 900;
  localparam int PACKETS = 2 * PATHS + 1;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int GROUPS = 16;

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

  function automatic bit in_use(int offset);
    return held(offset) || quarantined(offset);
  endfunction

  // New offset under the quarantine, then a spare group, else the path keeps its own
  function automatic int reroute_offset(int state, int own);
    int groups = 0;
    for (int k = 0; k < CANDIDATES; k++)
      if (!in_use(candidate(state, k))) return candidate(state, k);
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
    longint reroute_edge;
    longint at;
    int b;
    int o;
    int state;

    power_up();
    check_paths();
    if (FLOW % SLICES != SLICE) $fatal(1, "%s: flow %0d lies in slice %0d, not %0d", TEST, FLOW, FLOW % SLICES, SLICE);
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
    for (int p = 0; p < PATHS; p++) begin
      if (on_path[p].size() < 2 || on_path[p].size() > 3)
        $fatal(1, "%s: path %0d took %0d packets, expected two or three", TEST, p, on_path[p].size());
      if (p != 0 && on_path[p].size() == 2 && b < 0) b = p;
    end
    if (b < 0) $fatal(1, "%s: no path other than 0 took exactly two packets", TEST);
    o = offsets[b];
    $display("%s: flow %0d in slice %0d: path b %0d (offset %0d) carries %0d and %0d, path 0 holds offset %0d", TEST,
             FLOW, SLICE, b, o, on_path[b][0], on_path[b][1], offsets[0]);

    // b's first packet acknowledged clean, so b has one packet left in flight
    ack(0, on_path[b][0], b, 1'b0, at);

    // b's last packet with ecn, alone in the slice, so the update stage takes the flow's state from
    // the held read data. We wait for an edge whose candidate 1 is path 0's offset while candidate 0
    // is in use.
    reroute_edge = cycle + SPACING;
    state = reroute_state(SLICE, reroute_edge);
    while (candidate(state, 1) != offsets[0] || !in_use(candidate(state, 0)) || quarantined(candidate(state, 1))) begin
      reroute_edge++;
      state = lfsr_step(state);
      if (reroute_edge > cycle + LFSR_PERIOD)
        $fatal(1, "%s: no LFSR state has path 0's offset as candidate 1 with candidate 0 in use", TEST);
    end
    $display("%s: reroute on edge %0d (%0d after the first ready edge), candidates%s (h held, q quarantined)", TEST,
             reroute_edge, reroute_edge - ready_edge, candidate_list(state));
    received[on_path[b][1]] = 1'b1;
    present_at(1, ack_word(FLOW, on_path[b][1], cum_of(), b, 1'b1, 1'b0), reroute_edge);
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
      $display("%s: b was rerouted to offset %0d, expected %0d", TEST, offset_of(word), offsets[b]);
    end
    for (int p = 0; p < PATHS; p++)
      if (p != b && offset_of(word) == offsets[p]) begin
        errors++;
        $display("%s: b took offset %0d, which path %0d holds", TEST, offset_of(word), p);
      end
    if (errors == 0) begin
      $display("HELD CANDIDATE PASS");
      $finish;
    end
    $display("HELD CANDIDATE FAIL");
    $fatal(1, "%s: a reroute must skip every candidate that a path of its flow holds", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
