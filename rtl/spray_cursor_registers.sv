// Per-flow cursor in gated flip-flop rows
//
// The scanner reads the cursor at the update stage and writes it three cycles later, on other
// addresses than the register file's read and write, so the cursor keeps rows of its own. Every
// row has its own clock gate, so the flops need no load enable and no reset.
module spray_cursor_registers
  import spray_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        sweep_write,
  input  logic [6:0]  sweep_addr,

  input  logic        cursor_write,
  input  logic [6:0]  cursor_addr,
  input  logic [11:0] cursor_value,

  input  logic [6:0]  read_addr,
  output logic [11:0] cursor_read
);

  logic cursor_enable;
  logic [6:0] cursor_target;
  logic [11:0] cursor_data;

  logic [11:0] cursor [FLOWS_PER_SLICE];

  // Write port, the sweep writing PSN 0
  assign cursor_enable = sweep_write | cursor_write;
  assign cursor_target = sweep_write ? sweep_addr : cursor_addr;
  assign cursor_data = sweep_write ? '0 : cursor_value;

  // Rows
  for (genvar row = 0; row < FLOWS_PER_SLICE; row++) begin : g_row
    logic cursor_clk;
    logic [11:0] cursor_row;

    spray_clock_gate u_cursor_gate (
      .clk(clk),
      .enable(cursor_enable && cursor_target == 7'(row)),
      .scan_en(scan_en),
      .gated_clk(cursor_clk)
    );

    always_ff @(posedge cursor_clk) begin
      cursor_row <= cursor_data;
    end

    assign cursor[row] = cursor_row;
  end

  // Read port
  assign cursor_read = cursor[read_addr];

endmodule
