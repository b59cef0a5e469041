// Reset synchroniser, active-low input to active-high synchronous reset
module spray_reset_sync #(
  parameter int HOLD = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  spray_sync u_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(released)
  );

  // Minimum reset length
  // A pulse shorter than HOLD cycles is stretched to HOLD, so that logic
  // which sees the reset through further registers is still held when it
  // starts to act. A longer reset is released without delay.
  if (HOLD > 1) begin : g_hold
    logic [HOLD-1:0] history;

    always_ff @(posedge clk) begin
      history[0] <= rst;
      for (int i = 1; i < HOLD; i++) begin
        history[i] <= history[i-1];
      end
    end

    assign rst = ~released | (history[0] & ~(&history));
  end else begin : g_plain
    assign rst = ~released;
  end

endmodule
