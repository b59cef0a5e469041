// Free-running 16-bit maximal-length LFSR for the reroute candidates
module spray_lfsr (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  slice_id,
  output logic [15:0] state
);

  // Taps 16, 15, 13 and 4. The seed is never zero, whatever the slice number.
  localparam logic [15:0] SEED = 16'hACE1;

  logic feedback;

  assign feedback = state[15] ^ state[14] ^ state[12] ^ state[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEED ^ {13'd0, slice_id};
    end else begin
      state <= {state[14:0], feedback};
    end
  end

endmodule
