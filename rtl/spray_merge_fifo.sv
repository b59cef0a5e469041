// Return-path FIFO that falls through when empty
module spray_merge_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0] used;
  logic empty;

  assign empty = used == '0;
  assign head_valid = ~empty | push;
  assign head_data = empty ? push_data : entry[read_pointer];

  // Rows, each behind its own clock gate
  // Every push is written, also one that falls through, so that the row
  // gates do not wait for the merge's grant.
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_clk;
    logic [WIDTH-1:0] row_data;

    spray_clock_gate u_row_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(row)),
      .scan_en(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= push_data;
    end

    assign entry[row] = row_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      used <= used + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    end
  end

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    push |-> used < (POINTER_BITS + 1)'(DEPTH));
  no_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    pop |-> head_valid);

endmodule
