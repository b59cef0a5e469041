// Dispatch register, per-slice queue slot counts and the shared request ready
//
// The four ingress lanes are registered together and broadcast to every
// slice, each lane tagged with its slice number. A count of free queue slots
// per slice is debited as events enter the register and credited by the
// slice's queue credits. Ready is registered, and acceptances under it reach
// the count two cycles later, so at most eight requests land on a slice after
// its count was checked. READY_RESERVE (8) covers exactly these, so a count
// can reach zero. Ready depends only on QUEUE_DEPTH - READY_RESERVE, and
// keeping that at 8 keeps the timing of the request ports.
module spray_dispatch
  import spray_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES*3-1:0]          lane_slice,
  input  logic [LANES*EVENT_BITS-1:0] lane_event,

  input  logic [SLICES-1:0]           queue_credit,
  input  logic [SLICES-1:0]           init_done,

  output logic                        ready,
  output logic                        all_init_done,

  output logic [LANES-1:0]            req_valid,
  output logic [LANES*3-1:0]          req_slice,
  output logic [LANES*EVENT_BITS-1:0] req_event
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [SLICES-1:0] credit;
  logic [SLICES-1:0] init_seen;
  logic [COUNT_BITS-1:0] count [SLICES];
  logic [COUNT_BITS-1:0] count_next [SLICES];
  logic [SLICES-1:0] roomy;

  // Dispatch register
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_slice <= lane_slice;
    req_event <= lane_event;
  end

  // Slice returns
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      init_seen <= '0;
    end else begin
      credit <= queue_credit;
      init_seen <= init_done;
    end
  end

  assign all_init_done = &init_seen;

  // Free slot counts
  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    logic [2:0] debit;

    always_comb begin
      debit = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && lane_slice[3*lane+:3] == 3'(s)) begin
          debit = debit + 3'd1;
        end
      end
    end

    assign count_next[s] = count[s] - COUNT_BITS'(debit) + COUNT_BITS'(credit[s]);
    assign roomy[s] = count_next[s] >= COUNT_BITS'(READY_RESERVE);

    always_ff @(posedge clk) begin
      if (rst) begin
        count[s] <= COUNT_BITS'(QUEUE_DEPTH);
      end else begin
        count[s] <= count_next[s];
      end
    end

    overdraw : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      {1'b0, count[s]} + {1'b0, COUNT_BITS'(credit[s])} >= {1'b0, COUNT_BITS'(debit)});
    overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      count_next[s] <= COUNT_BITS'(QUEUE_DEPTH));
  end

  // Shared ready
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= all_init_done & (&roomy);
    end
  end

endmodule
