// Slice input register and event queue
//
// The port register takes all four request lanes every cycle. One cycle later
// the lanes addressed to this slice are written into a 16-entry ring in lane
// order, and a copy of the oldest stored event is kept in a head register so
// that the head never waits on the ring's read mux. With the ring empty the
// first arriving lane falls through to the head. It is still written into the
// ring, and an issue in the same cycle just moves the read pointer past it.
module spray_slice_queue
  import spray_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [2:0]                  slice_id,
  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES*3-1:0]          req_slice,
  input  logic [LANES*EVENT_BITS-1:0] req_event,
  input  logic                        issue,
  output logic                        head_valid,
  output event_t                      head_event,
  output logic                        queue_credit
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int FILL_BITS = COUNT_BITS + 1;
  localparam int RANK_BITS = $clog2(LANES);
  localparam int BANKS = LANES;
  localparam int BANK_BITS = $clog2(BANKS);

  // Port register
  // No reset and no enable here, so that only buffers lie between the pins and
  // these flops. The top keeps its lanes idle through reset and initialisation.
  logic [LANES-1:0]   lane_valid_q;
  logic [LANES*3-1:0] lane_slice_q;
  event_t             lane_event_q [LANES];

  always_ff @(posedge clk) begin
    lane_valid_q <= req_valid;
    lane_slice_q <= req_slice;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_event_q[lane] <= req_event[EVENT_BITS*lane +: EVENT_BITS];
    end
  end

  // Lanes for this slice, with their rank among the arrivals
  logic [LANES-1:0]     arrival;
  logic [RANK_BITS-1:0] rank [LANES];
  logic [RANK_BITS:0]   arrivals;

  always_comb begin
    arrivals = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival[lane] = lane_valid_q[lane] && lane_slice_q[3*lane +: 3] == slice_id;
      rank[lane] = RANK_BITS'(arrivals);
      arrivals = arrivals + (RANK_BITS + 1)'(arrival[lane]);
    end
  end

  // First and second arrival
  event_t first_arrival;
  event_t second_arrival;

  always_comb begin
    first_arrival = lane_event_q[0];
    second_arrival = lane_event_q[1];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (arrival[lane] && rank[lane] == 0) begin
        first_arrival = lane_event_q[lane];
      end
      if (arrival[lane] && rank[lane] == 1) begin
        second_arrival = lane_event_q[lane];
      end
    end
  end

  // Ring pointer plus up to four steps, wrapped by one subtraction
  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, logic [RANK_BITS:0] steps);
    logic [POINTER_BITS:0] sum;
    sum = (POINTER_BITS + 1)'(pointer) + (POINTER_BITS + 1)'(steps);
    return (sum >= (POINTER_BITS + 1)'(QUEUE_DEPTH)) ? POINTER_BITS'(sum - (POINTER_BITS + 1)'(QUEUE_DEPTH)) : POINTER_BITS'(sum);
  endfunction

  // Ring write
  // Slot s lies in bank s mod 4. The arrivals of one cycle fill consecutive
  // slots, so each bank takes at most one of them and a slot only chooses
  // between its old value and its bank's event. The ring length must be a
  // multiple of the bank count for this to hold across the wrap.
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0]   count_q;
  event_t                  ring_q [QUEUE_DEPTH];
  event_t                  bank_event [BANKS];
  logic [QUEUE_DEPTH-1:0]  slot_write;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_event[bank] = lane_event_q[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrival[lane] && BANK_BITS'(write_q + POINTER_BITS'(rank[lane])) == BANK_BITS'(bank)) begin
          bank_event[bank] = lane_event_q[lane];
        end
      end
    end
    slot_write = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (arrival[lane] && advance(write_q, (RANK_BITS + 1)'(rank[lane])) == POINTER_BITS'(slot)) begin
          slot_write[slot] = 1'b1;
        end
      end
    end
  end

  // Each slot has its own clock gate, so its flops need no load enable
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic slot_clk;
    event_t slot_event;

    spray_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_write[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_event <= bank_event[slot % BANKS];
    end

    assign ring_q[slot] = slot_event;
  end

  // Head
  event_t head_q;
  event_t after_head;
  logic   stored;

  assign stored = count_q != '0;

  always_comb begin
    after_head = ring_q[0];
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (advance(read_q, (RANK_BITS + 1)'(1)) == POINTER_BITS'(slot)) begin
        after_head = ring_q[slot];
      end
    end
  end

  assign head_valid = stored || arrival != '0;
  assign head_event = stored ? head_q : first_arrival;

  // Issue comes late from the result-space check, so it only picks between
  // two head candidates that are ready before it.
  event_t head_kept;
  event_t head_moved;

  always_comb begin
    head_kept = stored ? head_q : first_arrival;
    if (count_q > COUNT_BITS'(1)) begin
      head_moved = after_head;
    end else if (stored) begin
      head_moved = first_arrival;
    end else begin
      head_moved = second_arrival;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= issue ? head_moved : head_kept;
  end

  // Pointers, occupancy and credit
  logic [FILL_BITS-1:0] fill;

  assign fill = FILL_BITS'(count_q) + FILL_BITS'(arrivals) - FILL_BITS'(issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      queue_credit <= 1'b0;
    end else begin
      read_q <= advance(read_q, (RANK_BITS + 1)'(issue));
      write_q <= advance(write_q, arrivals);
      count_q <= COUNT_BITS'(fill);
      queue_credit <= issue;
    end
  end

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  // The top's slot count keeps the queue from overflowing
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) fill <= FILL_BITS'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) issue |-> head_valid);
  assert property (@(posedge clk) QUEUE_DEPTH % BANKS == 0);

endmodule
