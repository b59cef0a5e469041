`timescale 1ns/1ps
// A path whose in-flight count was held at 63 quarantines its old offset when it is rerouted
module held_top_tb;

  localparam string TEST = "held_top";
  `include "fault_harness.svh"

  // weight_floor 1792, weight_init 2048, and one cut drains. A clean acknowledgment adds 1024, while
  // an in-flight packet costs one point, so a path raised once outscores the others at 63 in flight.
  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0000_0400;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 838;
  localparam longint START = 1200;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int GROUPS = 16;
  localparam int SLICE = FLOW % SLICES;
  localparam int COUNT_TOP = 63;
  localparam int LOADED = COUNT_TOP + 3;
  localparam int KEPT = LOADED - COUNT_TOP;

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
    int count[PATHS];
    bit [63:0] original[longint];
    bit [63:0] word;
    bit [63:0] retransmission;
    bit [31:0] value;
    longint on_path[PATHS][$];
    longint first_edge;
    longint next_psn;
    longint at;
    longint reroute_edge;
    longint x;
    int a;
    int b;
    int o;
    int state;
    int b_offset;

    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    reg_access(1'b0, ADDR_ENTROPY, 32'd0, value);
    entropy_base = value[15:0];
    idle(10);

    // One packet on every path
    for (int p = 0; p < PATHS; p++) begin
      count[p] = 0;
      offsets[p] = p;
    end
    first_edge = cycle + SPACING;
    for (int j = 0; j < PATHS; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < PATHS; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      original[START + j] = word;
      on_path[path_of(word)].push_back(START + j);
      if (offset_of(word) != path_of(word))
        $fatal(1, "%s: psn %0d on path %0d shows offset %0d, expected the initial offset", TEST, START + j,
               path_of(word), offset_of(word));
    end
    for (int p = 0; p < PATHS; p++)
      if (on_path[p].size() != 1) $fatal(1, "%s: path %0d took %0d of the first %0d packets, expected one", TEST, p,
                                         on_path[p].size(), PATHS);
    a = path_of(original[START]);
    b = a == 0 ? 1 : 0;
    o = offsets[a];
    $display("%s: flow %0d: path a %0d (offset %0d) carries psn %0d, path b %0d carries Z %0d", TEST, FLOW, a, o,
             START, b, on_path[b][0]);

    // a raised by a clean acknowledgment, so it takes every new packet
    ack(0, START, a, 1'b0, at);
    on_path[a].delete();

    // 66 packets on a, the last three with the count held at 63
    next_psn = START + PATHS;
    first_edge = cycle + SPACING;
    for (int j = 0; j < LOADED; j++)
      present_at(2 + j % 2, tx_word(FLOW, next_psn + j, 1'b0, 15), first_edge + SPACING * j);
    for (int j = 0; j < LOADED; j++) begin
      wait_decision(FLOW, next_psn + j, 1, word);
      original[next_psn + j] = word;
      if (path_of(word) != a)
        $fatal(1, "%s: psn %0d took path %0d, not path a %0d, so a never reaches a count of 63", TEST, next_psn + j,
               path_of(word), a);
      on_path[a].push_back(next_psn + j);
    end
    next_psn += LOADED;
    x = on_path[a][0];
    idle(SETTLE);
    $display("%s: psn %0d to %0d all on path a: %0d packets out, count held at %0d", TEST, on_path[a][0],
             on_path[a][LOADED - 1], LOADED, COUNT_TOP);

    // An ecn mark drains a, then 62 clean acknowledgments take its count to 0 with X and two more out
    ack(1, on_path[a][KEPT], a, 1'b1, at);
    for (int i = KEPT + 1; i < LOADED; i++) ack(i % 2, on_path[a][i], a, 1'b0, at);
    state = reroute_state(SLICE, at);
    $display("%s: the acknowledgment of psn %0d on edge %0d takes a's count to 0 with %0d packets out, candidates%s",
             TEST, on_path[a][LOADED - 1], at, KEPT, candidate_list(state));
    offsets[a] = reroute_offset(state, o);
    quarantine |= 1 << (o >> 2);
    $display("%s: a rerouted from offset %0d to %0d, group %0d quarantined", TEST, o, offsets[a], o >> 2);

    // A new packet, which only a can take at the top score, shows a's new offset
    tx_decided(0, FLOW, next_psn, 1'b0, 15, 1'b0, word);
    if (path_of(word) != a || offset_of(word) != offsets[a])
      $fatal(1, "%s: psn %0d took path %0d with offset %0d, expected path a %0d at offset %0d, so a was not rerouted at count 0",
             TEST, next_psn, path_of(word), offset_of(word), a, offsets[a]);
    next_psn++;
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

    // X retransmitted avoiding a. Only a rerouted b scores above the paths with a packet in flight.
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
      $display("%s: X retransmitted with entropy %h, the entropy of its original, because a's reroute left offset %0d unguarded and b took it",
               TEST, entropy_of(retransmission), o);
    end
    if (errors == 0) begin
      $display("HELD TOP PASS");
      $finish;
    end
    $display("HELD TOP FAIL");
    $fatal(1, "%s: a retransmission must leave on a different path (entropy) from its original", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
