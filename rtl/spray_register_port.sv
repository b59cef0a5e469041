// Register port, reg_clk side of the four-phase handshake to the core
//
// An access is taken into reg_clk registers and forwarded to the core as a
// level request, which stays up until the core's acknowledge comes back
// through the synchroniser. The read data is taken from the core's held
// register at that point, and reg_ack then stays up until the master drops
// reg_req. A new access waits until the core has dropped its acknowledge.
module spray_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        core_ack,
  input  logic [31:0] core_data
);

  logic acknowledged;
  logic start;
  logic finish;

  spray_sync u_ack_sync (
    .clk(reg_clk),
    .rst(reg_rst),
    .d(core_ack),
    .q(acknowledged)
  );

  assign start = reg_req & ~reg_ack & ~request & ~acknowledged;
  assign finish = request & acknowledged;

  // Request to the core
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // These hold while the request is up, which is all the core needs to
  // sample them without a synchroniser of their own. They have no reset, so
  // a register reset cannot change them under an access that the core is
  // still performing.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  // Acknowledge to the master
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (finish) begin
      reg_ack <= 1'b1;
      reg_rdata <= core_data;
    end else if (~reg_req) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
