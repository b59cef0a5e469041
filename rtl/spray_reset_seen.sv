// Reset-seen flag for a module's assertions
//
// A gate-level run starts from random state, and a module's invariants mean
// nothing until its reset has reached it. The reset loads a 32-bit code, which
// a random start matches once in four billion, and the assertions wait for it.
// Nothing but assertions reads the flag, so synthesis removes it.
module spray_reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  localparam logic [31:0] CODE = 32'h5A3C_96C3;

  logic [31:0] code_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_q <= CODE;
    end
  end

  assign seen = code_q == CODE;

endmodule
