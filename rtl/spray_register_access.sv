// Register port, core side of the four-phase handshake
//
// This side is reset by reg_rst_n through its own clk synchroniser, not by
// the core reset, because an acknowledge already in flight to reg_clk cannot
// be withdrawn. The core reset only keeps a new access from starting, so an
// access that arrives during it waits and is performed afterwards.
module spray_register_access (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        request,
  output logic        ack,
  output logic [31:0] ack_data,

  output logic        access,
  input  logic [31:0] read_data
);

  logic requested;

  spray_sync u_request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(requested)
  );

  assign access = requested & ~ack & ~core_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (~requested) begin
      ack <= 1'b0;
    end
  end

  // Read data, clocked on an access
  // It has no reset. reg_rst_n acts here two clk edges after it falls but on the
  // reg_clk side only two reg_clk edges after, and until then that side can still
  // take this word behind an acknowledge already in its synchroniser. The reg_clk
  // side clears reg_rdata itself.
  logic data_clk;

  spray_clock_gate u_data_gate (
    .clk(clk),
    .enable(access),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    ack_data <= read_data;
  end

endmodule
