// Return merge of one column (slices 2c and 2c+1) in the spine
//
// Each slice has a decision and a retransmit FIFO here, sized to the
// slice's result credits, and every entry that leaves returns one credit
// to its slice. Per lane, a round-robin picks one of the two slice heads into
// the lane register, taking only a head whose port still has a credit, since
// the east merge keeps separate FIFOs and credits for each port. Empty FIFOs
// fall through, so an uncontended result spends a single cycle in this unit.
module spray_column_merge
  import spray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic [1:0]                 slice_dec_valid,
  input  logic [2*RESULT_BITS-1:0]   slice_dec_result,
  output logic [1:0]                 slice_dec_credit,
  input  logic [1:0]                 slice_rtx_valid,
  input  logic [2*RESULT_BITS-1:0]   slice_rtx_result,
  output logic [1:0]                 slice_rtx_credit,

  output logic                       dec_valid,
  output logic [RESULT_BITS-1:0]     dec_result,
  input  logic [1:0]                 dec_credit,
  output logic                       rtx_valid,
  output logic [RESULT_BITS-1:0]     rtx_result,
  input  logic [1:0]                 rtx_credit
);

  localparam int CREDIT_BITS = $clog2(RESULT_CREDITS + 1);

  logic [1:0] in_valid [2];
  logic [2*RESULT_BITS-1:0] in_result [2];
  logic [1:0] slice_credit [2];
  logic out_valid [2];
  logic [RESULT_BITS-1:0] out_result [2];
  logic [1:0] out_credit [2];

  // Lane 0 carries decisions, lane 1 retransmit requests
  assign in_valid[0] = slice_dec_valid;
  assign in_result[0] = slice_dec_result;
  assign in_valid[1] = slice_rtx_valid;
  assign in_result[1] = slice_rtx_result;
  assign out_credit[0] = dec_credit;
  assign out_credit[1] = rtx_credit;

  assign slice_dec_credit = slice_credit[0];
  assign slice_rtx_credit = slice_credit[1];
  assign dec_valid = out_valid[0];
  assign dec_result = out_result[0];
  assign rtx_valid = out_valid[1];
  assign rtx_result = out_result[1];

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] head_valid;
    result_t head_data [2];
    logic [1:0] eligible;
    logic [1:0] grant;
    logic second_first;
    logic [1:0] has_credit;
    logic launch;
    logic launch_port;

    // Slice FIFOs
    for (genvar side = 0; side < 2; side++) begin : g_side
      spray_merge_fifo #(
        .DEPTH(RESULT_CREDITS),
        .WIDTH(RESULT_BITS)
      ) u_fifo (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push(in_valid[lane][side]),
        .push_data(in_result[lane][side*RESULT_BITS+:RESULT_BITS]),
        .pop(grant[side]),
        .head_valid(head_valid[side]),
        .head_data(head_data[side])
      );

      assign eligible[side] = head_valid[side] & has_credit[head_data[side].port];
    end

    // Round-robin among heads with a credit for their port
    // A head without a credit also holds back the results behind it for the other port. That is
    // rare while both ports take results, so we keep one FIFO per slice rather than double the rows.
    assign launch = |eligible;
    assign grant[0] = eligible[0] & (~eligible[1] | ~second_first);
    assign grant[1] = eligible[1] & (~eligible[0] | second_first);
    assign launch_port = grant[1] ? head_data[1].port : head_data[0].port;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_first <= 1'b0;
        out_valid[lane] <= 1'b0;
        slice_credit[lane] <= '0;
      end else begin
        if (launch) begin
          second_first <= grant[0];
        end
        out_valid[lane] <= launch;
        slice_credit[lane] <= grant;
      end
    end

    // East merge credits, one count per port
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [CREDIT_BITS-1:0] credits;
      logic taken;

      assign has_credit[port] = credits != '0;
      assign taken = launch && launch_port == 1'(port);

      always_ff @(posedge clk) begin
        if (rst) begin
          credits <= CREDIT_BITS'(RESULT_CREDITS);
        end else begin
          credits <= credits - CREDIT_BITS'(taken) + CREDIT_BITS'(out_credit[lane][port]);
        end
      end

      credit_limit : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
        credits <= CREDIT_BITS'(RESULT_CREDITS));
      no_overdraw : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
        taken |-> credits != '0);
    end

    // Lane register, clocked only on a launch
    // It stands in a variable of its own, so that the lanes' registers on their own gated clocks
    // form no memory.
    logic result_clk;
    logic [RESULT_BITS-1:0] lane_result;

    spray_clock_gate u_result_gate (
      .clk(clk),
      .enable(launch),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      lane_result <= grant[1] ? head_data[1] : head_data[0];
    end

    assign out_result[lane] = lane_result;
  end

endmodule
