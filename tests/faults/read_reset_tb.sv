`timescale 1ns/1ps
// A read cut by reg_rst_n: every reg_clk edge with reg_ack high carries the register's value
module read_reset_tb;

  localparam string TEST = "read_reset";
  `include "fault_harness.svh"

  localparam bit [31:0] RTT_VALUE = 32'h0029_0506;
  localparam int FIRST_FALL_EDGE = 1;
  localparam int LAST_FALL_EDGE = 4;
  localparam int MAIN_FALL_EDGE = 2;
  localparam int MAIN_READS = 40;
  localparam int SIDE_READS = 8;
  localparam int LOW_EDGES = 3;
  localparam int MIN_LOW_EDGES = 2;
  localparam int ACK_EDGES = 40;
  localparam int REPORTED = 12;

  int reads = 0;
  int ack_edges = 0;
  int bad_edges = 0;
  int bad_reads = 0;
  int unfinished = 0;
  int low_periods = 0;
  int fewest_low_edges = 1 << 30;
  int window_reads[LAST_FALL_EDGE + 1];
  int window_edges[LAST_FALL_EDGE + 1];

  function automatic int window_size(int fall_edge);
    return fall_edge == MAIN_FALL_EDGE ? MAIN_READS : SIDE_READS;
  endfunction

  // reg_rst_n low periods, in rising edges of reg_clk
  // A shorter reset is outside the interface, so the bench stops rather than judge the read under it.
  initial begin : low_watch
    int edges;
    forever begin
      if (reg_rst_n === 1'b1) @(negedge reg_rst_n);
      edges = 0;
      while (reg_rst_n !== 1'b1) begin
        @(posedge reg_clk or posedge reg_rst_n);
        if (reg_rst_n !== 1'b1) edges++;
      end
      low_periods++;
      if (edges < fewest_low_edges) fewest_low_edges = edges;
      if (edges < MIN_LOW_EDGES)
        $fatal(1, "%s: reg_rst_n was low over %0d reg_clk edges, at least %0d required", TEST, edges, MIN_LOW_EDGES);
    end
  end

  // A read of RTT from edge R, with reg_rst_n falling fall_ns after edge R+fall_edge and low over
  // LOW_EDGES edges. Every edge with reg_ack high must carry the value.
  task automatic read_through_reset(string label, int fall_edge, real fall_ns);
    int edges = 0;
    int bad = 0;
    realtime clk_phase;
    @(posedge reg_clk);
    clk_phase = $realtime - period_ns / 2.0;
    clk_phase = clk_phase - period_ns * $floor(clk_phase / period_ns);
    reg_write <= 1'b0;
    reg_addr <= ADDR_RTT;
    reg_req <= 1'b1;
    reads++;
    fork
      begin
        repeat (fall_edge) @(posedge reg_clk);
        #(fall_ns);
        reg_rst_n = 1'b0;
        repeat (LOW_EDGES) @(posedge reg_clk);
        #(1.7);
        reg_rst_n = 1'b1;
      end
      begin
        bit acknowledged = 1'b0;
        while (edges < ACK_EDGES) begin
          @(posedge reg_clk);
          edges++;
          if (reg_ack === 1'b1) begin
            ack_edges++;
            if (reg_rdata !== RTT_VALUE) begin
              bad++;
              if (bad_edges + bad <= REPORTED)
                $display("%s: read %0d (%s, clk phase %0.3f ns): edge R+%0d shows reg_ack 1 with reg_rdata %h, the register holds %h",
                         TEST, reads, label, clk_phase, edges, reg_rdata, RTT_VALUE);
            end
            if (!acknowledged) begin
              acknowledged = 1'b1;
              reg_req <= 1'b0;
            end
          end else if (acknowledged) begin
            break;
          end
        end
        if (!acknowledged) begin
          unfinished++;
          $display("%s: read %0d (%s): not acknowledged within %0d reg_clk edges with reg_req held", TEST, reads,
                   label, ACK_EDGES);
          reg_req <= 1'b0;
        end
      end
    join
    bad_edges += bad;
    if (bad > 0) bad_reads++;
    window_edges[fall_edge] += bad;
    if (bad > 0) window_reads[fall_edge]++;
    repeat (6 + reads % 3) @(posedge reg_clk);
  endtask

  initial begin
    bit [31:0] value;
    power_up();
    check_paths();
    reg_write_word(ADDR_RTT, RTT_VALUE);
    reg_access(1'b0, ADDR_RTT, 32'd0, value);
    if (value !== RTT_VALUE) $fatal(1, "%s: RTT reads %h after the write of %h", TEST, value, RTT_VALUE);

    // Fall swept over each cycle of the read
    for (int fall_edge = FIRST_FALL_EDGE; fall_edge <= LAST_FALL_EDGE; fall_edge++)
      for (int index = 0; index < window_size(fall_edge); index++) begin
        real fall_ns = 0.3 + 9.4 * index / (window_size(fall_edge) - 1);
        read_through_reset($sformatf("reg_rst_n low %0.2f ns after edge R+%0d over %0d edges", fall_ns, fall_edge,
                                     LOW_EDGES), fall_edge, fall_ns);
      end

    reg_access(1'b0, ADDR_RTT, 32'd0, value);
    if (value !== RTT_VALUE)
      $display("%s: RTT reads %h after the register resets, which must leave the configuration at %h", TEST, value,
               RTT_VALUE);
    for (int fall_edge = FIRST_FALL_EDGE; fall_edge <= LAST_FALL_EDGE; fall_edge++)
      $display("%s: reg_rst_n falling between edges R+%0d and R+%0d: %0d bad edges in %0d of %0d reads", TEST, fall_edge,
               fall_edge + 1, window_edges[fall_edge], window_reads[fall_edge], window_size(fall_edge));
    $display("%s: %0d reads with the fall swept, %0d acknowledged edges checked", TEST, reads, ack_edges);
    $display("%s: %0d reg_rst_n low periods with power-up, the shortest over %0d reg_clk edges", TEST, low_periods,
             fewest_low_edges);
    $display("%s: %0d edges with reg_ack high and reg_rdata not the register's value, in %0d reads; %0d reads not acknowledged",
             TEST, bad_edges, bad_reads, unfinished);
    if (bad_edges == 0 && unfinished == 0 && value === RTT_VALUE) begin
      $display("READ RESET PASS");
      $finish;
    end
    $display("READ RESET FAIL");
    $fatal(1, "%s: reg_rdata must be valid while reg_ack is high, also around reg_rst_n", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
