// Simulation model of the kit's fakeregfile_128x64 register file, with the pins of its LEF
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written on the same edge is undefined in the macro. We return x, which
  // a two-state simulator turns into the inverted old word, so a design that relies on it fails.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in] ^ {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
