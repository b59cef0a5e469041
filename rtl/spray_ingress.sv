// Request port input register and compression into a slice event
module spray_ingress
  import spray_pkg::*;
#(
  parameter bit IS_ACK = 1'b0,
  parameter bit PORT = 1'b0,
  parameter int DATA_BITS = IS_ACK ? $bits(ack_word_t) : $bits(txreq_word_t)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic                 ready,
  input  logic [3:0]           rtt_shift,

  output logic                 lane_valid,
  output logic [2:0]           lane_slice,
  output event_t               lane_event
);

  logic [DATA_BITS-1:0] held;
  logic lane_rst;

  // Input register
  // Its reset lags the core reset by one edge. The registered ready is still high on the first
  // reset edge, so a request taken there lands here live, and the dispatch register's reset drops
  // it on the next edge.
  always_ff @(posedge clk) begin
    lane_rst <= rst;
  end

  always_ff @(posedge clk) begin
    if (lane_rst) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & ready) begin
      held <= in_data;
    end
  end

  // Compression
  if (IS_ACK) begin : g_ack
    ack_word_t ack;
    logic [31:0] elapsed;
    logic [31:0] scaled;

    assign ack = ack_word_t'(held);
    assign elapsed = ack.ack_ts - ack.send_ts;
    assign scaled = elapsed >> rtt_shift;

    always_comb begin
      lane_event = '0;
      lane_event.is_ack = 1'b1;
      lane_event.port = PORT;
      lane_event.addr = ack.flow[9:3];
      lane_event.psn = ack.psn;
      lane_event.cum_psn = ack.cum_psn[11:0];
      lane_event.path = ack.path;
      lane_event.rtt = (scaled > 32'd255) ? 8'd255 : scaled[7:0];
      lane_event.ecn = ack.ecn;
      lane_event.trimmed = ack.trimmed;
    end

    assign lane_slice = ack.flow[2:0];
  end else begin : g_txreq
    txreq_word_t request;
    logic [27:0] unused_bits;

    assign request = txreq_word_t'(held);
    assign unused_bits = {request.reserved, rtt_shift};

    always_comb begin
      lane_event = '0;
      lane_event.port = PORT;
      lane_event.addr = request.flow[9:3];
      lane_event.psn = request.psn;
      lane_event.path = request.avoid_path;
      lane_event.retx = request.retx;
      lane_event.open = request.open;
    end

    assign lane_slice = request.flow[2:0];
  end

endmodule
