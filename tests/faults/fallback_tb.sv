`timescale 1ns/1ps
// With no eligible path, a retransmission still avoids its original's path and takes a best other one
module fallback_tb;

  localparam string TEST = "fallback";
  `include "fault_harness.svh"

  localparam bit [31:0] WEIGHT_VALUE = 32'h0000_0400;
  localparam bit [31:0] WEIGHT_STEP_VALUE = 32'h0006_0040;
  localparam bit [31:0] WEIGHT_RAISED = 32'h0440_0440;
  localparam int FLOW = 300;
  localparam longint START = 2000;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;

  // The flow's paths as the specification updates them, for the scores
  int weight[PATHS];
  int inflight[PATHS];
  int weight_init;
  int weight_step;
  int cut_shift;
  int inflight_shift;
  int weight_floor;
  bit received[longint];

  function automatic int path_of(bit [63:0] word);
    decision_word_t decision = word;
    return int'(decision.path);
  endfunction

  function automatic int score(int p);
    return weight[p] - (inflight[p] << inflight_shift);
  endfunction

  function automatic longint cum_of();
    longint psn = START;
    while (received.exists(psn)) psn++;
    return psn;
  endfunction

  // Every path stays active while the floor is 0, so each acknowledgment runs the path updater
  task automatic ack(int port, longint psn, int path, bit ecn);
    longint at;
    received[psn] = 1'b1;
    present(port, ack_word(FLOW, psn, cum_of(), path, ecn), at);
    if (ecn) weight[path] = weight[path] - (weight[path] >> cut_shift);
    else weight[path] = weight[path] + weight_step > 4095 ? 4095 : weight[path] + weight_step;
    if (inflight[path] > 0) inflight[path]--;
    idle(SETTLE);
  endtask

  initial begin
    int packets = 2 * PATHS;
    int target = PATHS - 1;
    int count[PATHS];
    int path[$];
    longint in_flight = -1;
    longint first_edge;
    bit [63:0] word;
    int chosen;
    int best;
    string scores = "";

    power_up();
    check_paths();
    reg_write_word(ADDR_WEIGHT, WEIGHT_VALUE);
    reg_write_word(ADDR_WEIGHT_STEP, WEIGHT_STEP_VALUE);
    idle(10);
    weight_init = int'(WEIGHT_VALUE[11:0]);
    weight_floor = int'(WEIGHT_VALUE[27:16]);
    weight_step = int'(WEIGHT_STEP_VALUE[11:0]);
    cut_shift = int'(WEIGHT_STEP_VALUE[18:16]);
    inflight_shift = int'(WEIGHT_STEP_VALUE[26:24]);
    for (int p = 0; p < PATHS; p++) begin
      weight[p] = weight_init;
      inflight[p] = 0;
      count[p] = 0;
    end

    // Two packets on each path, one every four cycles
    first_edge = cycle + SPACING;
    for (int j = 0; j < packets; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < packets; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      path.push_back(path_of(word));
      count[path_of(word)]++;
      inflight[path_of(word)]++;
    end
    for (int p = 0; p < PATHS; p++)
      if (count[p] != 2) $fatal(1, "%s: path %0d took %0d of the %0d packets, expected 2", TEST, p, count[p], packets);

    // One clean acknowledgment on the target, every packet of the other paths marked
    for (int j = 0; j < packets; j++)
      if (path[j] == target && in_flight < 0) in_flight = START + j;
    for (int j = 0; j < packets; j++)
      if (path[j] == target) begin
        if (START + j != in_flight) ack(j % 2, START + j, target, 1'b0);
      end else begin
        ack(j % 2, START + j, path[j], 1'b1);
      end

    // The floor above every weight but the target's, so that it alone is active
    // weight_init rises with the floor because the floor must not exceed it. The flow is open and no
    // path is rerouted before the retransmission, so no weight is taken from the new init.
    reg_write_word(ADDR_WEIGHT, WEIGHT_RAISED);
    weight_init = int'(WEIGHT_RAISED[11:0]);
    weight_floor = int'(WEIGHT_RAISED[27:16]);
    idle(10);
    for (int p = 0; p < PATHS; p++)
      scores = {scores, $sformatf(" %0d:%0d/%0d%s", p, weight[p], inflight[p], weight[p] >= weight_floor ? "" : "d")};
    $display("%s: flow %0d, weight/in flight per path (d: draining) at weight_floor %0d, weight_init %0d:%s", TEST, FLOW,
             weight_floor, weight_init, scores);
    for (int p = 0; p < PATHS; p++)
      if ((weight[p] >= weight_floor) != (p == target))
        $fatal(1, "%s: path %0d is %s at weight %0d, so path %0d is not the only active path", TEST, p,
               weight[p] >= weight_floor ? "active" : "draining", weight[p], target);

    // The target's packet in flight retransmitted, avoiding the target
    best = -1 << 20;
    for (int p = 0; p < PATHS; p++) if (p != target && score(p) > best) best = score(p);
    tx_decided(0, FLOW, in_flight, 1'b1, target, 1'b0, word);
    chosen = path_of(word);
    $display("%s: retransmission of psn %0d avoiding path %0d took path %0d (score %0d, best of the others %0d)", TEST,
             in_flight, target, chosen, chosen < PATHS ? score(chosen) : 0, best);
    if (chosen == target) begin
      $display("%s: the retransmission took avoid_path %0d: with no path eligible, draining paths are allowed and a retransmission never takes avoid_path",
               TEST, target);
    end else if (chosen >= PATHS || score(chosen) != best) begin
      $display("%s: path %0d is not a best score among the other paths (best %0d)", TEST, chosen, best);
    end else begin
      $display("FALLBACK PASS");
      $finish;
    end
    $display("FALLBACK FAIL");
    $fatal(1, "%s: selection fallback must take a best other path, never avoid_path", TEST);
  end

  initial begin
    #100us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
