`timescale 1ns/1ps
// A hole's retransmission, sent after its original was acknowledged late, leaves with another entropy
module late_original_tb;

  localparam string TEST = "late_original";
  `include "fault_harness.svh"

  localparam bit [31:0] WEIGHT_VALUE = 32'h0700_0800;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0700_0000;
  localparam bit [15:0] ADDR_REORDER = 16'h0020;
  localparam bit [15:0] ADDR_ENTROPY = 16'h0024;
  localparam int FLOW = 735;
  localparam longint START = 24'h410CA0;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int LFSR_SEED = 16'hACE1;
  localparam int LFSR_READY_STEP = 137;
  localparam int LFSR_PERIOD = 65535;
  localparam int CANDIDATES = 8;
  localparam int PACKETS = 2 * PATHS + 1;
  localparam int SLICE = FLOW % SLICES;

  bit [15:0] entropy_base;
  bit received[longint];

  // Retransmit requests for X, the open's packet
  int x_holes = 0;
  int x_others = 0;
  int x_hole_path = -1;

  function automatic bit is_x(bit [63:0] word);
    retransmit_word_t request = word;
    return int'(request.flow) == FLOW && request.psn == START[23:0];
  endfunction

  function automatic bit is_hole(bit [63:0] word);
    retransmit_word_t request = word;
    return request.reason == REASON_HOLE;
  endfunction

  function automatic int request_path(bit [63:0] word);
    retransmit_word_t request = word;
    return int'(request.path);
  endfunction

  always @(negedge clk) begin : rtx_record
    for (int r = 2; r < RESULT_PORTS; r++)
      if (result_taken[r] && is_x(result_data[r])) begin
        if (is_hole(result_data[r])) begin
          x_holes++;
          x_hole_path = request_path(result_data[r]);
        end else begin
          x_others++;
        end
      end
  end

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

  function automatic int first_free(int state, int offsets[PATHS]);
    for (int k = 0; k < CANDIDATES; k++) begin
      int candidate = (state >> k) & 63;
      bit used = 1'b0;
      for (int p = 0; p < PATHS; p++) if (offsets[p] == candidate) used = 1'b1;
      if (!used) return candidate;
    end
    return -1;
  endfunction

  function automatic string candidate_list(int state);
    string text = "";
    for (int k = 0; k < CANDIDATES; k++) text = {text, $sformatf(" %0d", (state >> k) & 63)};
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
    int offsets[PATHS];
    bit [63:0] original[$];
    longint on_a[$];
    longint on_b[$];
    int a;
    int b;
    int o;
    int a_new;
    int state;
    longint first_edge;
    longint at;
    longint late_edge;
    longint reroute_edge;
    bit [63:0] word;
    bit [63:0] retransmission;
    bit [15:0] x_entropy;
    bit [31:0] value;

    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    reg_write_word(ADDR_REORDER, 32'd0);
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
      if (offset_of(word) != path_of(word))
        $fatal(1, "%s: psn %0h on path %0d shows offset %0d, expected the initial offset %0d", TEST, START + j,
               path_of(word), offset_of(word), path_of(word));
    end
    for (int p = 0; p < PATHS; p++)
      if (count[p] < 2 || count[p] > 3)
        $fatal(1, "%s: path %0d took %0d packets, expected two or three on every path", TEST, p, count[p]);
    a = path_of(original[0]);
    b = a == 0 ? 1 : 0;
    for (int j = 0; j < PACKETS; j++) begin
      if (path_of(original[j]) == a) on_a.push_back(START + j);
      if (path_of(original[j]) == b) on_b.push_back(START + j);
    end
    o = offsets[a];
    x_entropy = entropy_of(original[0]);
    $display("%s: flow %0d: path a %0d carries X %0h (offset %0d, entropy %h) and %0d more, path b %0d carries Z %0h and %0d more",
             TEST, FLOW, a, START, o, x_entropy, on_a.size() - 1, b, on_b[0], on_b.size() - 1);

    // The first clean acknowledgment exposes X as a hole
    ack(0, on_a[1], a, 1'b0, at);
    if (x_holes != 1 || x_others != 0)
      $fatal(1, "%s: the acknowledgment of %0h requested X %0d times as a hole and %0d times otherwise, so the case was not reached",
             TEST, on_a[1], x_holes, x_others);
    $display("%s: the acknowledgment of %0h on edge %0d requested X as a hole (path %0d)", TEST, on_a[1], at,
             x_hole_path);

    // The rest of a but X, and of b but Z, acknowledged clean
    for (int i = 2; i < on_a.size(); i++) ack(0, on_a[i], a, 1'b0, at);
    for (int i = 1; i < on_b.size(); i++) ack(1, on_b[i], b, 1'b0, at);

    // X's original after all, with ecn, which drains and reroutes a
    ack(0, START, a, 1'b1, late_edge);
    state = reroute_state(SLICE, late_edge);
    a_new = first_free(state, offsets);
    if (a_new < 0) $fatal(1, "%s: every candidate on edge %0d is held, so a keeps its offset", TEST, late_edge);
    offsets[a] = a_new;
    $display("%s: X acknowledged with ecn on edge %0d, candidates%s: a rerouted from offset %0d to %0d", TEST,
             late_edge, candidate_list(state), o, a_new);

    // Z with ecn on an edge whose first candidate that no path holds is X's offset
    reroute_edge = cycle + 4;
    state = reroute_state(SLICE, reroute_edge);
    while (first_free(state, offsets) != o) begin
      reroute_edge++;
      state = lfsr_step(state);
      if (reroute_edge > cycle + LFSR_PERIOD)
        $fatal(1, "%s: no LFSR state gives offset %0d as the first candidate that no path holds", TEST, o);
    end
    $display("%s: Z acknowledged with ecn on edge %0d (%0d after the first ready edge), candidates%s: the first that no path holds is %0d, X's offset",
             TEST, reroute_edge, reroute_edge - ready_edge, candidate_list(state), o);
    received[on_b[0]] = 1'b1;
    present_at(1, ack_word(FLOW, on_b[0], cum_of(), b, 1'b1, 1'b0), reroute_edge);
    idle(SETTLE);

    // X retransmitted for its hole request, avoiding a. Only a rerouted b scores above the paths with
    // packets in flight.
    if (x_holes != 1 || x_others != 0)
      $fatal(1, "%s: X was requested %0d times as a hole and %0d times otherwise, expected exactly one hole request",
             TEST, x_holes, x_others);
    tx_decided(0, FLOW, START, 1'b1, a, 1'b0, retransmission);
    $display("%s: X (psn %0h): original on path %0d entropy %h, retransmission avoiding path %0d on path %0d entropy %h (offset %0d)",
             TEST, START, a, x_entropy, a, path_of(retransmission), entropy_of(retransmission),
             offset_of(retransmission));
    if (path_of(retransmission) != b)
      $fatal(1, "%s: the retransmission took path %0d, not the rerouted path b %0d, so the case was not reached", TEST,
             path_of(retransmission), b);
    $display("%s: b rerouted from offset %0d to %0d by Z's acknowledgment", TEST, offsets[b], offset_of(retransmission));

    // A new packet, which only a can take at the top score, shows a's offset
    tx_decided(1, FLOW, START + PACKETS, 1'b0, 15, 1'b0, word);
    if (path_of(word) != a || offset_of(word) != a_new)
      $fatal(1, "%s: psn %0h took path %0d with offset %0d, expected path a %0d at offset %0d, so the case was not reached",
             TEST, START + PACKETS, path_of(word), offset_of(word), a, a_new);
    $display("%s: psn %0h on path a %0d shows offset %0d, as rerouted by X's acknowledgment", TEST, START + PACKETS, a,
             a_new);

    if (entropy_of(retransmission) != x_entropy) begin
      $display("LATE ORIGINAL PASS");
      $finish;
    end
    $display("%s: X retransmitted with entropy %h, the entropy of its original, because the late acknowledgment released offset %0d unguarded and b took it",
             TEST, entropy_of(retransmission), o);
    $display("LATE ORIGINAL FAIL");
    $fatal(1, "%s: a retransmission must leave on a different path (entropy) from its original", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
