`timescale 1ns/1ps
// A retransmission after reroutes leaves with an entropy other than that of the decision it repeats
module retx_route_tb;

  localparam string TEST = "retx_route";
  `include "fault_harness.svh"

  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam longint START = 500;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int CANDIDATES = 8;
  localparam int SEARCH_LIMIT = 20000;

  int errors = 0;
  int retransmissions = 0;

  function automatic int lfsr_step(int state);
    return ((state << 1) | (((state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)) & 1)) & 16'hFFFF;
  endfunction

  function automatic int lfsr_state(int slice, longint steps);
    int state = LFSR_SEED ^ (slice & 7);
    for (longint n = 0; n < steps; n++) state = lfsr_step(state);
    return state;
  endfunction

  // First of the eight candidates that no path holds, or -1 when all are held
  function automatic int first_free(int state, int offsets[PATHS]);
    for (int k = 0; k < CANDIDATES; k++) begin
      int candidate = (state >> k) & 63;
      bit used = 1'b0;
      for (int p = 0; p < PATHS; p++) if (offsets[p] == candidate) used = 1'b1;
      if (!used) return candidate;
    end
    return -1;
  endfunction

  // Reroute state of an event accepted on a clk edge into an idle slice
  function automatic int reroute_state(int slice, longint edge_number);
    return lfsr_state(slice, LFSR_READY_STEP + edge_number - ready_edge);
  endfunction

  function automatic bit [15:0] entropy_of(bit [63:0] word);
    decision_word_t decision = word;
    return decision.entropy;
  endfunction

  function automatic int path_of(bit [63:0] word);
    decision_word_t decision = word;
    return int'(decision.path);
  endfunction

  // Receiver: acknowledged PSNs, and cum_psn as the first PSN not received
  bit received[longint];

  function automatic longint cum_of(int flow);
    longint psn = START;
    while (received.exists(key(flow, psn))) psn++;
    return psn;
  endfunction

  task automatic ack(int port, int flow, longint psn, int path, bit ecn, bit trimmed, output longint at);
    if (!trimmed) received[key(flow, psn)] = 1'b1;
    present(port, ack_word(flow, psn, cum_of(flow), path, ecn, trimmed), at);
    idle(SETTLE);
  endtask

  task automatic retransmit(int port, int flow, longint psn, int avoid, bit [63:0] original, string name,
                            output bit [63:0] word, output longint at);
    longint k = key(flow, psn);
    int count = decisions[k].size();
    present(2 + port, tx_word(flow, psn, 1'b1, avoid), at);
    wait_decision(flow, psn, count + 1, word);
    retransmissions++;
    $display("%s: flow %0d %s (psn %0d): original on path %0d entropy %h, retransmission avoiding path %0d on path %0d entropy %h",
             TEST, flow, name, psn, path_of(original), entropy_of(original), avoid, path_of(word), entropy_of(word));
    if (entropy_of(word) == entropy_of(original)) begin
      errors++;
      $display("%s: flow %0d %s (psn %0d) retransmitted with entropy %h, the entropy of its original: a retransmission must leave on a different path",
               TEST, flow, name, psn, entropy_of(word));
    end
    idle(SETTLE);
  endtask

  // Path a carries X, Y and one more packet, path b carries Z and one more. Y's original is either
  // retransmitted and then acknowledged with ecn, or acknowledged trimmed and then retransmitted,
  // and both reroute a. Z's ecn acknowledgment reroutes b on an edge where the first free
  // candidate is a's old offset. Then X is retransmitted avoiding a.
  task automatic run_case(int flow, bit trimmed_first);
    int packets = 2 * PATHS + 1;
    int slice = flow % SLICES;
    bit [63:0] original[$];
    int count[PATHS];
    int offsets[PATHS];
    int a = -1;
    int b = -1;
    longint on_a[$];
    longint on_b[$];
    longint first_edge;
    longint at;
    longint reroute_edge;
    int a_new;
    int state;
    bit [63:0] word;
    string label = trimmed_first ? "Y trimmed, then retransmitted" : "Y retransmitted, then acknowledged with ecn";

    $display("%s: flow %0d, %s", TEST, flow, label);
    for (int p = 0; p < PATHS; p++) begin
      count[p] = 0;
      offsets[p] = p;
    end

    // The flow's packets, one every four cycles
    first_edge = cycle + SPACING;
    for (int j = 0; j < packets; j++)
      present_at(2 + j % 2, tx_word(flow, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < packets; j++) begin
      wait_decision(flow, START + j, 1, word);
      original.push_back(word);
      count[path_of(word)]++;
    end
    for (int p = 0; p < PATHS; p++)
      if (count[p] == 3 && a < 0) a = p;
      else if (count[p] != 2) $fatal(1, "%s: flow %0d: path %0d took %0d packets, expected 3 on one path and 2 on the others",
                                      TEST, flow, p, count[p]);
    if (a < 0) $fatal(1, "%s: flow %0d: no path took three packets", TEST, flow);
    for (int j = 0; j < packets; j++)
      if (path_of(original[j]) == a) on_a.push_back(START + j);
    $display("%s: flow %0d: path a %0d carries X %0d, Y %0d and %0d", TEST, flow, a, on_a[0], on_a[1], on_a[2]);

    // a's third packet acknowledged clean
    ack(0, flow, on_a[2], a, 1'b0, 1'b0, at);

    // Y's original and its retransmission, which leave a rerouted
    if (trimmed_first) begin
      ack(1, flow, on_a[1], a, 1'b0, 1'b1, at);
      retransmit(0, flow, on_a[1], a, original[on_a[1] - START], "Y", word, reroute_edge);
    end else begin
      retransmit(0, flow, on_a[1], a, original[on_a[1] - START], "Y", word, at);
      ack(1, flow, on_a[1], a, 1'b1, 1'b0, reroute_edge);
    end

    // b is the first path that neither a nor Y's retransmission took, so that it can drain
    for (int p = PATHS - 1; p >= 0; p--) if (p != a && p != path_of(word)) b = p;
    for (int j = 0; j < packets; j++)
      if (path_of(original[j]) == b) on_b.push_back(START + j);
    $display("%s: flow %0d: path b %0d carries Z %0d and %0d", TEST, flow, b, on_b[0], on_b[1]);
    a_new = first_free(reroute_state(slice, reroute_edge), offsets);
    if (a_new < 0) $fatal(1, "%s: flow %0d: no free candidate for path a on edge %0d", TEST, flow, reroute_edge);
    offsets[a] = a_new;

    // b's other packet clean, then Z with ecn on an edge whose first free candidate is a's old offset
    ack(0, flow, on_b[1], b, 1'b0, 1'b0, at);
    reroute_edge = cycle + 4;
    state = reroute_state(slice, reroute_edge);
    while (first_free(state, offsets) != a) begin
      reroute_edge++;
      state = lfsr_step(state);
      if (reroute_edge > cycle + SEARCH_LIMIT)
        $fatal(1, "%s: flow %0d: no edge within %0d cycles gives offset %0d as the first free candidate", TEST, flow,
               SEARCH_LIMIT, a);
    end
    $display("%s: flow %0d: a rerouted to offset %0d by the edge of Y's %s; Z acknowledged on edge %0d, %0d after the first ready edge, whose first free candidate is %0d",
             TEST, flow, a_new, trimmed_first ? "retransmission" : "acknowledgment", reroute_edge,
             reroute_edge - ready_edge, a);
    received[key(flow, on_b[0])] = 1'b1;
    present_at(1, ack_word(flow, on_b[0], cum_of(flow), b, 1'b1, 1'b0), reroute_edge);
    idle(SETTLE);

    // X avoiding a
    retransmit(1, flow, on_a[0], a, original[on_a[0] - START], "X", word, at);
  endtask

  initial begin
    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    idle(10);
    run_case(746, 1'b0);
    run_case(747, 1'b1);
    $display("%s: %0d retransmissions checked, %0d left with the entropy of their original", TEST, retransmissions, errors);
    if (errors == 0) begin
      $display("RETX ROUTE PASS");
      $finish;
    end
    $display("RETX ROUTE FAIL");
    $fatal(1, "%s: a retransmission must leave on a different path (entropy) from its original", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
