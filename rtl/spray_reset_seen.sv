// Reset-seen flag for a module's assertions
//
// A gate-level run starts from random state, and a module's invariants mean
// nothing until its reset has reached it. For the first few cycles the reset
// itself is still random, since it comes through registers, so one high cycle
// proves nothing. The flag needs eight reset cycles in a row: a 32-bit code
// steps from FIRST to LAST while the reset is high, and only a real reset gets
// that far. A random start lands on one of the nine codes once in 400 million.
// Nothing but assertions reads the flag, so synthesis removes it.
module spray_reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  localparam logic [31:0] FIRST = 32'h5A3C_96C3;
  localparam logic [31:0] LAST = FIRST + 32'd8;

  logic [31:0] code_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      if (code_q == LAST) begin
        code_q <= LAST;
      end else if (code_q >= FIRST && code_q < LAST) begin
        code_q <= code_q + 32'd1;
      end else begin
        code_q <= FIRST;
      end
    end
  end

  assign seen = code_q == LAST;

endmodule
