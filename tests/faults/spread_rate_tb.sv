`timescale 1ns/1ps
// Sustained rate with every request port offered each cycle and each request's flow drawn at random
module spread_rate_tb;

  localparam string TEST = "spread_rate";
  `include "fault_harness.svh"

  localparam real EVENTS_PER_CYCLE_MIN = 3.6;
  localparam int WARMUP_CYCLES = 200;
  localparam int DRAW_TRIES = 64;
  localparam int WINDOW = 256;
  localparam int POSITIONS = 4096;
  localparam int ECN_PER_MILLE = 20;
  localparam int TRIM_PER_MILLE = 4;
  localparam int DRAIN_LIMIT = 4000;

  int measure_cycles = 12000;

  typedef struct {
    longint psn;
    int path;
  } packet_t;

  // Port pipelines and receivers of the flows in use
  int flow_count;
  longint next_psn[FLOWS_PER_SLICE * SLICES];
  longint cum[FLOWS_PER_SLICE * SLICES];
  longint highest_cum[FLOWS_PER_SLICE * SLICES];
  bit received[FLOWS_PER_SLICE * SLICES][POSITIONS];
  packet_t decided[FLOWS_PER_SLICE * SLICES][$];
  packet_t resend[FLOWS_PER_SLICE * SLICES][$];

  // Run state: 0 idle, 1 backlog, 2 random traffic
  int mode = 0;
  longint fill_next = 0;
  longint fill_total = 0;
  longint sent = 0;
  longint decided_count = 0;
  bit measuring = 1'b0;
  longint events = 0;
  longint cycles = 0;
  longint ready_low = 0;
  longint ack_redraws = 0;
  longint tx_redraws = 0;
  longint empty_slots = 0;
  longint acks = 0;
  longint marked = 0;
  longint trimmed = 0;
  longint retransmissions = 0;

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void take_decisions();
    for (int r = 0; r < 2; r++)
      if (result_taken[r]) begin
        decision_word_t word = result_data[r];
        int f = int'(word.flow);
        packet_t packet;
        packet.psn = longint'(word.psn);
        packet.path = int'(word.path);
        decided_count++;
        if (f >= flow_count) $fatal(1, "%s: decision for flow %0d, not in use", TEST, f);
        if (word.retx) decided[f].push_front(packet);
        else decided[f].push_back(packet);
      end
  endfunction

  // The oldest decided packet of a flow drawn at random, acknowledged
  function automatic bit make_ack(output bit [127:0] data);
    int f = -1;
    packet_t packet;
    int roll;
    bit ecn = 1'b0;
    bit trim = 1'b0;
    for (int attempt = 0; attempt < DRAW_TRIES && f < 0; attempt++) begin
      int draw = int'(next_random() % flow_count);
      if (decided[draw].size() > 0) f = draw;
      else ack_redraws++;
    end
    if (f < 0) return 1'b0;
    packet = decided[f].pop_front();
    roll = int'(next_random() % 1000);
    if (roll < TRIM_PER_MILLE) trim = 1'b1;
    else if (roll < TRIM_PER_MILLE + ECN_PER_MILLE) ecn = 1'b1;
    if (trim) begin
      resend[f].push_back(packet);
      trimmed++;
    end else begin
      received[f][packet.psn % POSITIONS] = 1'b1;
      while (received[f][cum[f] % POSITIONS]) begin
        received[f][cum[f] % POSITIONS] = 1'b0;
        cum[f]++;
      end
    end
    if (cum[f] > highest_cum[f]) highest_cum[f] = cum[f];
    if (ecn) marked++;
    acks++;
    data = ack_word(f, packet.psn, cum[f], packet.path, ecn, trim, next_random());
    return 1'b1;
  endfunction

  // A new packet of a flow drawn at random, or its retransmission of a trimmed one. A new PSN must
  // stay below the highest cum_psn plus the window.
  function automatic bit make_tx(output bit [127:0] data);
    int f = -1;
    for (int attempt = 0; attempt < DRAW_TRIES && f < 0; attempt++) begin
      int draw = int'(next_random() % flow_count);
      if (resend[draw].size() > 0 || next_psn[draw] - highest_cum[draw] < WINDOW) f = draw;
      else tx_redraws++;
    end
    if (f < 0) return 1'b0;
    if (resend[f].size() > 0) begin
      packet_t packet = resend[f].pop_front();
      data = tx_word(f, packet.psn, 1'b1, packet.path);
      retransmissions++;
    end else begin
      data = tx_word(f, next_psn[f]);
      next_psn[f]++;
    end
    sent++;
    return 1'b1;
  endfunction

  // Backlog: each flow opened, then its packets round robin over the flows
  function automatic bit make_fill(output bit [127:0] data);
    int f;
    longint round;
    if (fill_next >= fill_total) return 1'b0;
    f = int'(fill_next % flow_count);
    round = fill_next / flow_count;
    fill_next++;
    data = tx_word(f, next_psn[f], 1'b0, 15, round == 0);
    next_psn[f]++;
    sent++;
    return 1'b1;
  endfunction

  always @(negedge clk) begin : traffic
    take_decisions();
    if (measuring) begin
      cycles++;
      events += $countones(taken);
      if (!ready_seen) ready_low++;
    end
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      bit [127:0] data;
      bit made;
      if (req_valid[i] && !taken[i]) continue;
      req_valid[i] = 1'b0;
      made = 1'b0;
      if (mode == 1 && i >= 2) made = make_fill(data);
      else if (mode == 2) made = i < 2 ? make_ack(data) : make_tx(data);
      if (mode == 2 && !made) empty_slots++;
      if (made) begin
        req_data[i] = data;
        req_valid[i] = 1'b1;
      end
    end
  end

  task automatic wait_decided(string what);
    longint start = cycle;
    while (decided_count != sent || req_valid != '0) begin
      @(negedge clk);
      if (cycle - start > DRAIN_LIMIT)
        $fatal(1, "%s: %0d of %0d transmit requests decided %0d cycles after %s", TEST, decided_count, sent,
               DRAIN_LIMIT, what);
    end
  endtask

  // One measurement over flow_count flows, each with a backlog of decided packets to acknowledge
  task automatic measure(int flows, int backlog, output real rate);
    longint start;
    flow_count = flows;
    for (int f = 0; f < flows; f++) begin
      next_psn[f] = 100 + 37 * f;
      cum[f] = next_psn[f];
      highest_cum[f] = next_psn[f];
      decided[f].delete();
      resend[f].delete();
    end
    sent = 0;
    decided_count = 0;
    fill_next = 0;
    fill_total = longint'(flows) * backlog;
    events = 0;
    cycles = 0;
    ready_low = 0;
    ack_redraws = 0;
    tx_redraws = 0;
    empty_slots = 0;
    acks = 0;
    marked = 0;
    trimmed = 0;
    retransmissions = 0;

    start = cycle;
    mode = 1;
    while (fill_next < fill_total) @(negedge clk);
    wait_decided("the backlog");
    $display("%s: %0d flows opened with %0d decided packets each in %0d cycles", TEST, flows, backlog, cycle - start);

    mode = 2;
    repeat (WARMUP_CYCLES) @(negedge clk);
    measuring = 1'b1;
    repeat (measure_cycles) @(negedge clk);
    measuring = 1'b0;
    mode = 0;
    wait_decided("the traffic");
    rate = real'(events) / real'(cycles);
    $display("%s: %0d flows: %0d events in %0d cycles, %0.3f events a cycle, ready low in %0.1f%% of the cycles",
             TEST, flows, events, cycles, rate, 100.0 * ready_low / cycles);
    $display("%s: %0d flows: %0d acknowledgments (%0d marked, %0d trimmed), %0d retransmissions, redraws %0d ack and %0d transmit, %0d empty offers",
             TEST, flows, acks, marked, trimmed, retransmissions, ack_redraws, tx_redraws, empty_slots);
  endtask

  initial begin
    real rate_eighths;
    real rate_all;
    int failed = 0;
    if (!$value$plusargs("measure_cycles=%d", measure_cycles)) measure_cycles = 12000;
    power_up();
    check_paths();

    // 64 flows, eight in each slice
    measure(64, 128, rate_eighths);

    // All 1,024 flows, after a core reset
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    measure(FLOWS_PER_SLICE * SLICES, 32, rate_all);

    $display("FIGURE events_per_cycle_64_flows %0.3f", rate_eighths);
    $display("FIGURE events_per_cycle_1024_flows %0.3f", rate_all);
    if (rate_eighths < EVENTS_PER_CYCLE_MIN) begin
      failed++;
      $display("%s: 64 flows sustain %0.3f events a cycle, at least %0.1f required with flows spread evenly", TEST,
               rate_eighths, EVENTS_PER_CYCLE_MIN);
    end
    if (rate_all < EVENTS_PER_CYCLE_MIN) begin
      failed++;
      $display("%s: 1,024 flows sustain %0.3f events a cycle, at least %0.1f required with flows spread evenly", TEST,
               rate_all, EVENTS_PER_CYCLE_MIN);
    end
    if (failed == 0) begin
      $display("SPREAD RATE PASS");
      $finish;
    end
    $display("SPREAD RATE FAIL");
    $fatal(1, "%s: the sustained workload must show at least %0.1f events a cycle", TEST, EVENTS_PER_CYCLE_MIN);
  end

  initial begin
    #2ms;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
