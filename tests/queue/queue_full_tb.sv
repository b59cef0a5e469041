`timescale 1ns/1ps
// Slice queue filled to its depth behind the dispatch's slot count, then drained in order
module queue_full_tb;
  import spray_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int FILL_LIMIT = 40;
  localparam int HOLD_CYCLES = 32;
  localparam int STEADY_CYCLES = 64;
  localparam int STALL_CYCLES = 600;
  localparam int DRAIN_LIMIT = 200;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int STALL_SEED = 1729;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Ingress input registers
  // Requests are offered on all four ports at once and, as in spray_ingress,
  // taken into the lane registers on an edge where ready is high.
  logic                        offer = 1'b0;
  logic                        ready;
  logic                        all_init_done;
  logic [LANES-1:0]            lane_valid;
  logic [LANES*3-1:0]          lane_slice = '0;
  logic [LANES*EVENT_BITS-1:0] lane_event;
  int unsigned                 serial = 0;
  int unsigned                 expected[$];

  function automatic event_t make_event(int unsigned number);
    event_t word;
    word = '0;
    word.is_ack = number[0];
    word.port = number[1];
    word.addr = number[8:2];
    word.psn = number[23:0];
    word.cum_psn = ~number[11:0];
    word.path = number[3:0] ^ number[7:4];
    word.rtt = number[15:8];
    word.ecn = number[2];
    word.trimmed = number[3];
    word.retx = number[4];
    word.open = number[5];
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{offer & ready}};
    end
  end

  always @(posedge clk) begin
    if (!rst && offer && ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_event[EVENT_BITS*lane +: EVENT_BITS] <= make_event(serial + lane);
        expected.push_back(serial + lane);
      end
      serial <= serial + LANES;
    end
  end

  // Dispatch and slice 0's queue
  logic [LANES-1:0]            req_valid;
  logic [LANES*3-1:0]          req_slice;
  logic [LANES*EVENT_BITS-1:0] req_event;
  logic                        issue;
  logic                        issue_enable = 1'b0;
  logic                        head_valid;
  event_t                      head_event;
  logic                        queue_credit;

  // The queue's credit flop is the slice's output flop, and the spine carries it
  // as a plain wire into the dispatch's input flop (credit). Issue therefore
  // reaches the count through those two stages only, so none is added here.
  spray_dispatch u_dispatch (
    .clk(clk),
    .rst(rst),
    .lane_valid(lane_valid),
    .lane_slice(lane_slice),
    .lane_event(lane_event),
    .queue_credit({{(SLICES - 1){1'b0}}, queue_credit}),
    .init_done({SLICES{1'b1}}),
    .ready(ready),
    .all_init_done(all_init_done),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event)
  );

  spray_slice_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .slice_id(3'd0),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .issue(issue),
    .head_valid(head_valid),
    .head_event(head_event),
    .queue_credit(queue_credit)
  );

  assign issue = issue_enable & head_valid;

  // Occupancy and slot count
  int  errors = 0;
  int  cycle = 0;
  int  issued = 0;
  int  highest_fill = 0;
  int  lowest_count = QUEUE_DEPTH;
  int  full_cycles = 0;
  int  full_entries = 0;
  bit  was_full = 1'b0;
  int  accepted_while_full = 0;
  bit  holding = 1'b0;
  int  fill;
  int  count;

  assign fill = int'(u_queue.count_q);
  assign count = int'(u_dispatch.count[0]);

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $error("%s (cycle %0d)", what, cycle);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (fill > highest_fill) highest_fill = fill;
      if (count < lowest_count) lowest_count = count;
      if (fill == QUEUE_DEPTH && count == 0) begin
        full_cycles++;
        if (!was_full) full_entries++;
      end
      was_full = fill == QUEUE_DEPTH && count == 0;
      if (fill > QUEUE_DEPTH) fail($sformatf("queue holds %0d events", fill));
      if (holding && offer && ready) begin
        accepted_while_full++;
        fail("request accepted with the queue full");
      end
    end
  end

  // Issue order
  always @(posedge clk) begin
    if (!rst && issue) begin
      if (expected.size() == 0) begin
        fail("issue with no event owed");
      end else begin
        if (head_event !== make_event(expected[0]))
          fail($sformatf("head %h, expected event %0d (%h)", head_event, expected[0], make_event(expected[0])));
        void'(expected.pop_front());
      end
      issued++;
    end
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic conclude();
    $display("queue_full: %0d events accepted, %0d issued, %0d left, highest fill %0d of %0d, lowest count %0d",
             serial, issued, expected.size(), highest_fill, QUEUE_DEPTH, lowest_count);
    $display("queue_full: full with count 0 %0d times for %0d cycles, %0d requests accepted while held full, %0d cycles, %0d errors",
             full_entries, full_cycles, accepted_while_full, cycle, errors);
    if (errors == 0) begin
      $display("QUEUE FULL PASS");
      $finish;
    end
    $display("QUEUE FULL FAIL");
    $fatal(1, "queue_full: %0d errors", errors);
  endtask

  // Random stalls, fixed seed
  // Runs of stalls and of issues alternate. Half the stalls last up to 24
  // cycles, which refills the queue when the count stands at 8 as they start.
  task automatic stall_run(int cycles);
    int seed = STALL_SEED;
    int longest;
    int length;
    int left = cycles;
    while (left > 0) begin
      issue_enable = 1'b0;
      longest = ($unsigned($random(seed)) % 2 == 0) ? 24 : 6;
      length = 1 + $unsigned($random(seed)) % longest;
      tick(length);
      left -= length;
      issue_enable = 1'b1;
      length = 1 + $unsigned($random(seed)) % 12;
      tick(length);
      left -= length;
    end
  endtask

  task automatic drain();
    int waited = 0;
    offer = 1'b0;
    issue_enable = 1'b1;
    while ((expected.size() != 0 || fill != 0 || count != QUEUE_DEPTH) && waited < DRAIN_LIMIT) begin
      tick();
      waited++;
    end
    if (expected.size() != 0) fail($sformatf("%0d events never issued", expected.size()));
    if (fill != 0) fail($sformatf("queue holds %0d events after the drain", fill));
    if (count != QUEUE_DEPTH) fail($sformatf("slot count %0d after the drain", count));
  endtask

  initial begin
    int waited;
    int steady_entries;

    // Reset
    // The assertions' reset flag needs eight reset cycles in a row.
    tick(RESET_CYCLES);
    rst = 1'b0;

    // Fill without issue
    offer = 1'b1;
    waited = 0;
    while (!(fill == QUEUE_DEPTH && count == 0) && waited < FILL_LIMIT) begin
      tick();
      waited++;
    end
    if (fill != QUEUE_DEPTH || count != 0) begin
      fail($sformatf("queue never full: fill %0d, count %0d", fill, count));
      conclude();
    end
    $display("queue_full: full with count 0 at cycle %0d, %0d events accepted", cycle, serial);

    // Held full
    holding = 1'b1;
    tick(HOLD_CYCLES);
    holding = 1'b0;
    if (fill != QUEUE_DEPTH || count != 0 || serial != QUEUE_DEPTH)
      fail($sformatf("after the hold: fill %0d, count %0d, %0d accepted", fill, count, serial));

    // One issue a cycle, requests still offered
    issue_enable = 1'b1;
    tick(STEADY_CYCLES);
    drain();
    $display("queue_full: steady issue drained at cycle %0d, %0d issued", cycle, issued);

    // Random stalls
    offer = 1'b1;
    steady_entries = full_entries;
    stall_run(STALL_CYCLES);
    drain();
    $display("queue_full: random stalls drained at cycle %0d, %0d issued, full %0d times in them",
             cycle, issued, full_entries - steady_entries);
    if (full_entries == steady_entries) fail("queue never full during the random stalls");

    if (highest_fill != QUEUE_DEPTH) fail($sformatf("highest fill %0d", highest_fill));
    if (lowest_count != 0) fail($sformatf("lowest count %0d", lowest_count));
    if (issued != serial) fail($sformatf("%0d accepted, %0d issued", serial, issued));
    conclude();
  end

  initial begin
    tick(WATCHDOG_CYCLES);
    fail("watchdog");
    conclude();
  end

endmodule
