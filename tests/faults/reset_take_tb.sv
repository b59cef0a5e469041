`timescale 1ns/1ps
// Request transfers and results around a core reset in mid-traffic
module reset_take_tb;

  localparam string TEST = "reset_take";
  `include "fault_harness.svh"

  localparam int FLOWS_USED = 64;
  localparam int SWEEPS = 8;
  localparam int TRAFFIC_CYCLES = 150;
  localparam int HOLD_CYCLES = 4;
  localparam int RELEASE_EDGE = 8;
  localparam int RESET_CYCLES = 40;
  localparam int WATCH_CYCLES = 300;
  localparam int LOGGED_EDGES = 5;
  localparam int REPORTED = 16;
  localparam string PORT_NAMES[4] = '{"ack0", "ack1", "txreq0", "txreq1"};
  localparam string RESULT_NAMES[4] = '{"dec0", "dec1", "rtx0", "rtx1"};

  // Edges after the fall of rst_n from which ready and the result valids must be low
  int ready_limit = 4;
  int valid_limit = 4;

  // Ingress input registers by request port
  // At the ports a request dropped by the reset looks like one taken and then reset with the rest, so
  // we check the input registers themselves. Their valid flag and held word do not depend on the reset wiring.
  wire [REQUEST_PORTS-1:0] input_valid = {dut.u_ingress_txreq1.lane_valid, dut.u_ingress_txreq0.lane_valid,
                                          dut.u_ingress_ack1.lane_valid, dut.u_ingress_ack0.lane_valid};
  wire [127:0] input_data[REQUEST_PORTS];
  assign input_data[0] = 128'(dut.u_ingress_ack0.held);
  assign input_data[1] = 128'(dut.u_ingress_ack1.held);
  assign input_data[2] = 128'(dut.u_ingress_txreq0.held);
  assign input_data[3] = 128'(dut.u_ingress_txreq1.held);
  localparam int WORD_BITS[REQUEST_PORTS] = '{$bits(ack_word_t), $bits(ack_word_t), $bits(txreq_word_t),
                                              $bits(txreq_word_t)};

  // Traffic: new packets round robin over the flows, each opened first, and a trimmed
  // acknowledgment for every decision, so that all four result ports stay busy
  bit traffic_on = 1'b0;
  bit opened[FLOWS_USED];
  longint next_psn[FLOWS_USED];
  longint base_psn[FLOWS_USED];
  int next_flow = 0;
  bit [63:0] decided[$];

  // Sweep records, by edge after the fall
  longint fall_edge = -1;
  longint rise_edge = -1;
  int last_ready = 0;
  int last_valid[RESULT_PORTS];
  int ready_errors = 0;
  int valid_errors = 0;
  int late_results = 0;
  int missed_preconditions = 0;
  int take_errors = 0;
  longint transfers_checked = 0;
  int reset_transfers = 0;
  string taken_log;

  function automatic void drive();
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      if (req_valid[i] && !taken[i] && traffic_on) continue;
      req_valid[i] = 1'b0;
      if (!traffic_on) continue;
      if (i < 2) begin
        decision_word_t word;
        int f;
        if (decided.size() == 0) continue;
        word = decided.pop_front();
        f = int'(word.flow) % FLOWS_USED;
        req_data[i] = ack_word(int'(word.flow), longint'(word.psn), base_psn[f], int'(word.path), 1'b0, 1'b1);
      end else begin
        int f = next_flow;
        next_flow = (next_flow + 1) % FLOWS_USED;
        req_data[i] = tx_word(f, next_psn[f], 1'b0, 15, !opened[f]);
        opened[f] = 1'b1;
        next_psn[f]++;
      end
      req_valid[i] = 1'b1;
    end
  endfunction

  // Input registers, after every clk edge with a transfer
  function automatic logic [127:0] word_of(int port, logic [127:0] data);
    return data & ((128'd1 << WORD_BITS[port]) - 1);
  endfunction

  always @(negedge clk) begin : take_check
    bit in_reset;
    string edge_name;
    in_reset = fall_edge >= 0 && cycle > fall_edge && cycle - fall_edge <= RESET_CYCLES;
    edge_name = in_reset ? $sformatf("E%0d", cycle - fall_edge) : $sformatf("edge %0d", cycle);
    for (int i = 0; i < REQUEST_PORTS; i++)
      if (taken[i]) begin
        transfers_checked++;
        if (in_reset) reset_transfers++;
        if (input_valid[i] !== 1'b1 || word_of(i, input_data[i]) !== word_of(i, taken_data[i])) begin
          take_errors++;
          if (take_errors <= REPORTED)
            $display("%s: %s request transferred on %s not taken into the input register (flow %0d psn %0d; u_ingress_%s valid %b, held %h)",
                     TEST, PORT_NAMES[i], edge_name, taken_data[i][9:0], taken_data[i][33:10], PORT_NAMES[i],
                     input_valid[i], word_of(i, input_data[i]));
        end
      end
  end

  function automatic void observe();
    int n;
    if (traffic_on)
      for (int r = 0; r < 2; r++) if (result_taken[r]) decided.push_back(result_data[r]);
    if (fall_edge < 0 || cycle <= fall_edge) return;
    n = int'(cycle - fall_edge);
    if (rise_edge < 0 && rst_n === 1'b1) rise_edge = cycle;

    if (n <= LOGGED_EDGES) begin
      string line = $sformatf(" E%0d: ready %0d", n, ready_seen);
      for (int i = 0; i < REQUEST_PORTS; i++)
        if (taken[i]) line = {line, $sformatf(" %s taken (flow %0d psn %0d)", PORT_NAMES[i], taken_data[i][9:0],
                                              taken_data[i][33:10])};
      taken_log = {taken_log, line, ";"};
    end

    // Ready, up to and including the edge on which rst_n is seen high again
    if (rise_edge < 0 || cycle == rise_edge) begin
      if (ready_seen) begin
        last_ready = n;
        if (n >= ready_limit) begin
          ready_errors++;
          $display("%s: ready high on edge E%0d after the fall of rst_n%s: no port may accept a transfer once the core reset acts (edge E%0d on)",
                   TEST, n, taken[2] ? $sformatf(", txreq0 request of flow %0d psn %0d taken", taken_data[2][9:0],
                                                 taken_data[2][33:10]) : "", ready_limit);
        end
      end
      if (!ready_seen) traffic_on = 1'b0;
    end

    // Result valids, until the end of the watch after the reset
    for (int r = 0; r < RESULT_PORTS; r++)
      if (valid_seen[r]) begin
        last_valid[r] = n;
        if (n >= valid_limit) begin
          valid_errors++;
          if (result_taken[r]) late_results++;
          $display("%s: %s valid on edge E%0d after the fall of rst_n, word %h: nothing from before the reset may leave after it acts (edge E%0d on)",
                   TEST, RESULT_NAMES[r], n, result_data[r], valid_limit);
        end
      end
    if (n == RELEASE_EDGE) res_ready = '1;
  endfunction

  task automatic step();
    @(negedge clk);
    observe();
    drive();
  endtask

  task automatic sweep(int index);
    real phase = period_ns * (index + 0.5) / SWEEPS;
    bit precondition;
    longint start;
    string edges;

    for (int f = 0; f < FLOWS_USED; f++) begin
      opened[f] = 1'b0;
      base_psn[f] = 1000 * (index + 1) + f;
      next_psn[f] = base_psn[f];
    end
    decided.delete();
    next_flow = 0;
    fall_edge = -1;
    rise_edge = -1;
    last_ready = 0;
    for (int r = 0; r < RESULT_PORTS; r++) last_valid[r] = 0;
    taken_log = "";
    traffic_on = 1'b1;
    repeat (TRAFFIC_CYCLES) step();

    // Results held so that every valid stays up into the reset, then rst_n falls phase after edge E0
    res_ready = '0;
    repeat (HOLD_CYCLES) step();
    fork
      begin
        @(posedge clk);
        #(phase);
        rst_n = 1'b0;
        fall_edge = cycle;
      end
    join_none
    while (fall_edge < 0) step();
    precondition = ready_seen && taken[2];
    if (!precondition) begin
      missed_preconditions++;
      $display("%s: sweep %0d: txreq0 was not taken on edge E0, so the fall did not meet a request in transfer", TEST,
               index);
    end
    repeat (RESET_CYCLES) step();
    #0.41;
    rst_n = 1'b1;

    start = cycle;
    while (ready_edge < 0) begin
      step();
      if (cycle - start > INIT_LIMIT) $fatal(1, "%s: request ports never became ready after the reset", TEST);
    end
    repeat (WATCH_CYCLES) step();

    edges = $sformatf("ready last high on E%0d", last_ready);
    for (int r = 0; r < RESULT_PORTS; r++) edges = {edges, $sformatf(", %s on E%0d", RESULT_NAMES[r], last_valid[r])};
    $display("%s: sweep %0d, rst_n fell %0.3f ns after E0: %s;%s", TEST, index, phase, edges, taken_log);
  endtask

  initial begin
    if (!$value$plusargs("ready_edge=%d", ready_limit)) ready_limit = 4;
    if (!$value$plusargs("valid_edge=%d", valid_limit)) valid_limit = 4;
    power_up();
    check_paths();
    for (int index = 0; index < SWEEPS; index++) sweep(index);

    // The controller works after the last reset
    begin
      bit [63:0] word;
      tx_decided(0, 5, 77, 1'b0, 15, 1'b1, word);
    end

    $display("%s: %0d resets; ready must be low from E%0d and every result valid from E%0d after the fall of rst_n",
             TEST, SWEEPS, ready_limit, valid_limit);
    $display("%s: %0d transfers checked at the input registers, %0d of them after a fall of rst_n, %0d not taken",
             TEST, transfers_checked, reset_transfers, take_errors);
    $display("%s: %0d edges with ready high too late, %0d result valids too late (%0d of them taken), %0d resets without a transfer on E0",
             TEST, ready_errors, valid_errors, late_results, missed_preconditions);
    if (take_errors == 0 && ready_errors == 0 && valid_errors == 0 && missed_preconditions == 0) begin
      $display("RESET TAKE PASS");
      $finish;
    end
    $display("RESET TAKE FAIL");
    $fatal(1, "%s: a transfer missed its input register, a port accepted one while the core reset acted, or a result outlived the reset",
           TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
