// One 128x64 register file, whole words only, each port clocked by its own gate
//
// A port's clock passes only in the cycles that its enable is asserted. The macro's enable pins
// carry the same enables, because its model judges a read of the word being written by wen_in
// whether or not wclk was clocked.
module spray_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  spray_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  spray_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .raddr_in(read_addr),
    .waddr_in(write_addr),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .rclk(read_clk),
    .wclk(write_clk)
  );

`ifndef SYNTHESIS
  // Clocked accesses, for the scoreboard's assertions
  // Each toggle flips on a clocked edge of its port. Seen from clk one edge later, a toggle that
  // differs from its copy tells that the port was clocked on the previous edge, at the address kept.
  logic read_toggle = 1'b0;
  logic write_toggle = 1'b0;
  logic read_toggle_seen = 1'b0;
  logic write_toggle_seen = 1'b0;
  logic [6:0] read_clocked_addr;
  logic [6:0] write_clocked_addr;
  logic read_clocked;
  logic write_clocked;

  always_ff @(posedge read_clk) begin
    read_toggle <= ~read_toggle;
    read_clocked_addr <= read_addr;
  end

  always_ff @(posedge write_clk) begin
    write_toggle <= ~write_toggle;
    write_clocked_addr <= write_addr;
  end

  always_ff @(posedge clk) begin
    read_toggle_seen <= read_toggle;
    write_toggle_seen <= write_toggle;
  end

  assign read_clocked = read_toggle != read_toggle_seen;
  assign write_clocked = write_toggle != write_toggle_seen;

  // A port is clocked only on edges where its enable pin or scan_en is high
  // The gates hold an unknown enable from before reset, so the check starts once the enables have
  // been known on two edges.
  logic [1:0] enables_known = '0;

  always_ff @(posedge clk) begin
    enables_known <= $isunknown({read_enable, write_enable, scan_en}) ? 2'b00 : {enables_known[0], 1'b1};
  end

  read_port_enabled : assert property (@(posedge read_clk) disable iff (!enables_known[1])
    read_enable | scan_en);
  write_port_enabled : assert property (@(posedge write_clk) disable iff (!enables_known[1])
    write_enable | scan_en);
`endif

endmodule
