`timescale 1ns/1ps
// Transmit requests back to back into one slice while the decision ports are stalled lose no decision
module transmit_pending_tb;

  localparam string TEST = "transmit_pending";
  `include "fault_harness.svh"

  localparam int FLOW = 264;
  localparam longint START = 4000;
  localparam int PACKETS = 48;
  localparam int STALL = 300;
  localparam int DRAIN_LIMIT = 2000;

  int errors = 0;
  longint expected[2] = '{START, START + 1};

  // Each decision port carries its own transmit port's packets in PSN order
  always @(negedge clk) begin : order_check
    decision_word_t decision;
    for (int port = 0; port < 2; port++)
      if (result_taken[port]) begin
        decision = result_data[port];
        if (longint'(decision.psn) != expected[port]) begin
          errors++;
          $display("%s: dec%0d carried psn %0d, expected %0d", TEST, port, decision.psn, expected[port]);
        end
        expected[port] = longint'(decision.psn) + 2;
      end
  end

  initial begin
    int sent;
    int ready_low;
    longint stall_end;
    longint start;
    int seen;

    sent = 0;
    ready_low = 0;
    power_up();
    check_paths();
    idle(10);

    // Decision ports held off while both transmit ports push one flow
    res_ready[0] = 1'b0;
    res_ready[1] = 1'b0;
    stall_end = cycle + STALL;
    @(negedge clk);
    while (cycle < stall_end) begin
      for (int port = 0; port < 2; port++)
        if (taken[2 + port]) req_valid[2 + port] = 1'b0;
      if (!req_valid[2] && !req_valid[3] && sent < PACKETS) begin
        for (int port = 0; port < 2 && sent < PACKETS; port++) begin
          req_data[2 + port] = tx_word(FLOW, START + sent, 1'b0, 15, sent == 0);
          req_valid[2 + port] = 1'b1;
          sent++;
        end
      end
      if (req_ready[2] !== 1'b1) ready_low++;
      @(negedge clk);
    end
    for (int port = 0; port < 2; port++)
      if (taken[2 + port]) req_valid[2 + port] = 1'b0;
    $display("%s: flow %0d: %0d transmit requests presented, ready low for %0d of %0d stalled cycles, %0d results taken",
             TEST, FLOW, sent, ready_low, STALL, results_seen);

    // The slice must have backed up into the request ports
    if (ready_low == 0)
      $fatal(1, "%s: ready never fell while the decision ports were stalled, so the result FIFO never filled", TEST);
    if (results_seen != 0) $fatal(1, "%s: %0d results taken while the decision ports were stalled", TEST, results_seen);

    // Drain, then every packet decided exactly once on its own port
    res_ready[0] = 1'b1;
    res_ready[1] = 1'b1;
    start = cycle;
    while ((req_valid[2] || req_valid[3] || sent < PACKETS || results_seen < PACKETS) && cycle - start < DRAIN_LIMIT) begin
      for (int port = 0; port < 2; port++)
        if (taken[2 + port]) req_valid[2 + port] = 1'b0;
      if (!req_valid[2] && !req_valid[3] && sent < PACKETS) begin
        for (int port = 0; port < 2 && sent < PACKETS; port++) begin
          req_data[2 + port] = tx_word(FLOW, START + sent, 1'b0, 15, sent == 0);
          req_valid[2 + port] = 1'b1;
          sent++;
        end
      end
      @(negedge clk);
    end
    idle(50);

    for (int j = 0; j < PACKETS; j++) begin
      seen = decisions.exists(key(FLOW, START + j)) ? decisions[key(FLOW, START + j)].size() : 0;
      if (seen != 1) begin
        errors++;
        $display("%s: psn %0d has %0d decisions, expected exactly one", TEST, START + j, seen);
      end
    end
    if (results_seen != PACKETS) begin
      errors++;
      $display("%s: %0d results taken for %0d transmit requests", TEST, results_seen, PACKETS);
    end

    $display("%s: %0d transmit requests, %0d decisions, %0d errors", TEST, PACKETS, results_seen, errors);
    if (errors == 0) begin
      $display("TRANSMIT PENDING PASS");
      $finish;
    end
    $display("TRANSMIT PENDING FAIL");
    $fatal(1, "%s: every transmit request must yield exactly one decision", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
