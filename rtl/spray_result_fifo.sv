// Slice result FIFO, sending against credits from the column merge
module spray_result_fifo
  import spray_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int CREDITS = RESULT_CREDITS
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push_valid,
  input  result_t    push_result,
  output logic [3:0] space,
  output logic       out_valid,
  output result_t    out_result,
  input  logic       credit
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Credit input register
  // Loaded from the pin with no reset. The top sends no credit while the slice
  // is held in reset, so the counter still starts at CREDITS.
  logic credit_q;

  always_ff @(posedge clk) begin
    credit_q <= credit;
  end

  // Storage
  result_t                 entry_q [DEPTH];
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [CREDIT_BITS-1:0]  credits_q;
  logic                    stored;
  logic                    send;
  logic                    store;

  // A push into an empty FIFO with a credit left goes straight to the output
  // register, so an uncontended result loses no cycle here.
  assign stored = count_q != '0;
  assign send = credits_q != '0 && (stored || push_valid);
  assign store = push_valid && (stored || !send);
  assign space = 4'(DEPTH) - 4'(count_q);

  function automatic logic [POINTER_BITS-1:0] next_pointer(logic [POINTER_BITS-1:0] pointer);
    return pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // Each entry has its own clock gate, so its flops need no load enable
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;
    result_t entry;

    spray_clock_gate u_entry_gate (
      .clk(clk),
      .enable(store && write_q == POINTER_BITS'(slot)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_result;
    end

    assign entry_q[slot] = entry;
  end

  result_t oldest;

  always_comb begin
    oldest = entry_q[0];
    for (int slot = 1; slot < DEPTH; slot++) begin
      if (read_q == POINTER_BITS'(slot)) begin
        oldest = entry_q[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      if (store) begin
        write_q <= next_pointer(write_q);
      end
      if (send && stored) begin
        read_q <= next_pointer(read_q);
      end
      count_q <= count_q + COUNT_BITS'(store) - COUNT_BITS'(send && stored);
      credits_q <= credits_q - CREDIT_BITS'(send) + CREDIT_BITS'(credit_q);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_result <= stored ? oldest : push_result;
    end
  end

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  // The slice reserves a place before it issues, and the top returns no more
  // credits than it was given
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) !(push_valid && count_q == COUNT_BITS'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) int'(credits_q) + int'(credit_q) <= CREDITS + int'(send));

endmodule
