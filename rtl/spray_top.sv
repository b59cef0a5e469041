// Spray controller top: ingress, dispatch, eight slices, return merge and registers
module spray_top
  import spray_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         ack0_valid,
  output logic         ack0_ready,
  input  logic [127:0] ack0_data,
  input  logic         ack1_valid,
  output logic         ack1_ready,
  input  logic [127:0] ack1_data,
  input  logic         txreq0_valid,
  output logic         txreq0_ready,
  input  logic [63:0]  txreq0_data,
  input  logic         txreq1_valid,
  output logic         txreq1_ready,
  input  logic [63:0]  txreq1_data,

  output logic         dec0_valid,
  input  logic         dec0_ready,
  output logic [63:0]  dec0_data,
  output logic         dec1_valid,
  input  logic         dec1_ready,
  output logic [63:0]  dec1_data,
  output logic         rtx0_valid,
  input  logic         rtx0_ready,
  output logic [63:0]  rtx0_data,
  output logic         rtx1_valid,
  input  logic         rtx1_ready,
  output logic [63:0]  rtx1_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int COLUMNS = SLICES / 2;

  // Resets
  logic core_rst;
  logic access_rst;
  logic port_rst;

  // Slices wait for a registered copy of the core reset and register it once
  // more inside, so the core reset is held for at least four cycles to cover
  // the results and credits they still send before they see it.
  spray_reset_sync #(
    .HOLD(4)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(core_rst)
  );

  spray_reset_sync u_access_reset (
    .clk(clk),
    .rst_n(reg_rst_n),
    .rst(access_rst)
  );

  spray_reset_sync u_port_reset (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .rst(port_rst)
  );

  // Ingress
  logic ready;
  logic [3:0] rtt_shift;
  logic [LANES-1:0] lane_valid;
  logic [LANES*3-1:0] lane_slice;
  logic [LANES*EVENT_BITS-1:0] lane_event;

  assign ack0_ready = ready;
  assign ack1_ready = ready;
  assign txreq0_ready = ready;
  assign txreq1_ready = ready;

  spray_ingress #(
    .IS_ACK(1'b1),
    .PORT(1'b0)
  ) u_ingress_ack0 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(ack0_valid),
    .in_data(ack0_data),
    .ready(ready),
    .rtt_shift(rtt_shift),
    .lane_valid(lane_valid[0]),
    .lane_slice(lane_slice[0+:3]),
    .lane_event(lane_event[0+:EVENT_BITS])
  );

  spray_ingress #(
    .IS_ACK(1'b1),
    .PORT(1'b1)
  ) u_ingress_ack1 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(ack1_valid),
    .in_data(ack1_data),
    .ready(ready),
    .rtt_shift(rtt_shift),
    .lane_valid(lane_valid[1]),
    .lane_slice(lane_slice[3+:3]),
    .lane_event(lane_event[EVENT_BITS+:EVENT_BITS])
  );

  spray_ingress #(
    .IS_ACK(1'b0),
    .PORT(1'b0)
  ) u_ingress_txreq0 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(txreq0_valid),
    .in_data(txreq0_data),
    .ready(ready),
    .rtt_shift(rtt_shift),
    .lane_valid(lane_valid[2]),
    .lane_slice(lane_slice[6+:3]),
    .lane_event(lane_event[2*EVENT_BITS+:EVENT_BITS])
  );

  spray_ingress #(
    .IS_ACK(1'b0),
    .PORT(1'b1)
  ) u_ingress_txreq1 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(txreq1_valid),
    .in_data(txreq1_data),
    .ready(ready),
    .rtt_shift(rtt_shift),
    .lane_valid(lane_valid[3]),
    .lane_slice(lane_slice[9+:3]),
    .lane_event(lane_event[3*EVENT_BITS+:EVENT_BITS])
  );

  // Dispatch
  logic [LANES-1:0] req_valid;
  logic [LANES*3-1:0] req_slice;
  logic [LANES*EVENT_BITS-1:0] req_event;
  logic [SLICES-1:0] queue_credit;
  logic [SLICES-1:0] init_done;
  logic all_init_done;

  spray_dispatch u_dispatch (
    .clk(clk),
    .rst(core_rst),
    .lane_valid(lane_valid),
    .lane_slice(lane_slice),
    .lane_event(lane_event),
    .queue_credit(queue_credit),
    .init_done(init_done),
    .ready(ready),
    .all_init_done(all_init_done),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event)
  );

  // Slices
  logic [CONFIG_BITS-1:0] cfg;
  logic [SLICES-1:0] slice_rst;
  logic [SLICES-1:0] slice_dec_valid;
  logic [SLICES*RESULT_BITS-1:0] slice_dec_result;
  logic [SLICES-1:0] slice_dec_credit;
  logic [SLICES-1:0] slice_rtx_valid;
  logic [SLICES*RESULT_BITS-1:0] slice_rtx_result;
  logic [SLICES-1:0] slice_rtx_credit;

  always_ff @(posedge clk) begin
    slice_rst <= {SLICES{core_rst}};
  end

  spray_slice u_slice0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .slice_id(3'd0),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[0]),
    .init_done(init_done[0]),
    .dec_valid(slice_dec_valid[0]),
    .dec_result(slice_dec_result[0*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[0]),
    .rtx_valid(slice_rtx_valid[0]),
    .rtx_result(slice_rtx_result[0*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[0])
  );

  spray_slice u_slice1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .slice_id(3'd1),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[1]),
    .init_done(init_done[1]),
    .dec_valid(slice_dec_valid[1]),
    .dec_result(slice_dec_result[1*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[1]),
    .rtx_valid(slice_rtx_valid[1]),
    .rtx_result(slice_rtx_result[1*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[1])
  );

  spray_slice u_slice2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .slice_id(3'd2),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[2]),
    .init_done(init_done[2]),
    .dec_valid(slice_dec_valid[2]),
    .dec_result(slice_dec_result[2*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[2]),
    .rtx_valid(slice_rtx_valid[2]),
    .rtx_result(slice_rtx_result[2*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[2])
  );

  spray_slice u_slice3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .slice_id(3'd3),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[3]),
    .init_done(init_done[3]),
    .dec_valid(slice_dec_valid[3]),
    .dec_result(slice_dec_result[3*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[3]),
    .rtx_valid(slice_rtx_valid[3]),
    .rtx_result(slice_rtx_result[3*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[3])
  );

  spray_slice u_slice4 (
    .clk(clk),
    .rst(slice_rst[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .slice_id(3'd4),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[4]),
    .init_done(init_done[4]),
    .dec_valid(slice_dec_valid[4]),
    .dec_result(slice_dec_result[4*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[4]),
    .rtx_valid(slice_rtx_valid[4]),
    .rtx_result(slice_rtx_result[4*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[4])
  );

  spray_slice u_slice5 (
    .clk(clk),
    .rst(slice_rst[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .slice_id(3'd5),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[5]),
    .init_done(init_done[5]),
    .dec_valid(slice_dec_valid[5]),
    .dec_result(slice_dec_result[5*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[5]),
    .rtx_valid(slice_rtx_valid[5]),
    .rtx_result(slice_rtx_result[5*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[5])
  );

  spray_slice u_slice6 (
    .clk(clk),
    .rst(slice_rst[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .slice_id(3'd6),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[6]),
    .init_done(init_done[6]),
    .dec_valid(slice_dec_valid[6]),
    .dec_result(slice_dec_result[6*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[6]),
    .rtx_valid(slice_rtx_valid[6]),
    .rtx_result(slice_rtx_result[6*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[6])
  );

  spray_slice u_slice7 (
    .clk(clk),
    .rst(slice_rst[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .slice_id(3'd7),
    .cfg(cfg),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .queue_credit(queue_credit[7]),
    .init_done(init_done[7]),
    .dec_valid(slice_dec_valid[7]),
    .dec_result(slice_dec_result[7*RESULT_BITS+:RESULT_BITS]),
    .dec_credit(slice_dec_credit[7]),
    .rtx_valid(slice_rtx_valid[7]),
    .rtx_result(slice_rtx_result[7*RESULT_BITS+:RESULT_BITS]),
    .rtx_credit(slice_rtx_credit[7])
  );

  // The reg_clk chain is stitched in layout
  logic unused_scan_in;

  assign scan_out[16] = 1'b0;
  assign unused_scan_in = scan_in[16];

  // Column merges
  logic [COLUMNS-1:0] column_dec_valid;
  logic [COLUMNS*RESULT_BITS-1:0] column_dec_result;
  logic [2*COLUMNS-1:0] column_dec_credit;
  logic [COLUMNS-1:0] column_rtx_valid;
  logic [COLUMNS*RESULT_BITS-1:0] column_rtx_result;
  logic [2*COLUMNS-1:0] column_rtx_credit;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    spray_column_merge u_column_merge (
      .clk(clk),
      .rst(core_rst),
      .scan_en(scan_en),
      .slice_dec_valid(slice_dec_valid[2*c+:2]),
      .slice_dec_result(slice_dec_result[2*c*RESULT_BITS+:2*RESULT_BITS]),
      .slice_dec_credit(slice_dec_credit[2*c+:2]),
      .slice_rtx_valid(slice_rtx_valid[2*c+:2]),
      .slice_rtx_result(slice_rtx_result[2*c*RESULT_BITS+:2*RESULT_BITS]),
      .slice_rtx_credit(slice_rtx_credit[2*c+:2]),
      .dec_valid(column_dec_valid[c]),
      .dec_result(column_dec_result[c*RESULT_BITS+:RESULT_BITS]),
      .dec_credit(column_dec_credit[2*c+:2]),
      .rtx_valid(column_rtx_valid[c]),
      .rtx_result(column_rtx_result[c*RESULT_BITS+:RESULT_BITS]),
      .rtx_credit(column_rtx_credit[2*c+:2])
    );
  end

  // East merge
  logic [1:0] merge_dec_valid;
  logic [127:0] merge_dec_data;
  logic [1:0] dec_space;
  logic [1:0] merge_rtx_valid;
  logic [127:0] merge_rtx_data;
  logic [1:0] rtx_space;

  spray_east_merge u_east_merge (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .column_dec_valid(column_dec_valid),
    .column_dec_result(column_dec_result),
    .column_dec_credit(column_dec_credit),
    .column_rtx_valid(column_rtx_valid),
    .column_rtx_result(column_rtx_result),
    .column_rtx_credit(column_rtx_credit),
    .dec_valid(merge_dec_valid),
    .dec_data(merge_dec_data),
    .dec_space(dec_space),
    .rtx_valid(merge_rtx_valid),
    .rtx_data(merge_rtx_data),
    .rtx_space(rtx_space)
  );

  // Result ports
  logic [1:0] dec_sent;
  logic [1:0] congested_sent;
  logic [1:0] rtx_sent;
  logic [1:0] unused_rtx_flag;

  spray_result_port #(
    .COUNT_FLAG(1'b1)
  ) u_port_dec0 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(merge_dec_valid[0]),
    .in_data(merge_dec_data[63:0]),
    .space(dec_space[0]),
    .out_valid(dec0_valid),
    .out_data(dec0_data),
    .out_ready(dec0_ready),
    .sent(dec_sent[0]),
    .sent_flag(congested_sent[0])
  );

  spray_result_port #(
    .COUNT_FLAG(1'b1)
  ) u_port_dec1 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(merge_dec_valid[1]),
    .in_data(merge_dec_data[127:64]),
    .space(dec_space[1]),
    .out_valid(dec1_valid),
    .out_data(dec1_data),
    .out_ready(dec1_ready),
    .sent(dec_sent[1]),
    .sent_flag(congested_sent[1])
  );

  spray_result_port u_port_rtx0 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(merge_rtx_valid[0]),
    .in_data(merge_rtx_data[63:0]),
    .space(rtx_space[0]),
    .out_valid(rtx0_valid),
    .out_data(rtx0_data),
    .out_ready(rtx0_ready),
    .sent(rtx_sent[0]),
    .sent_flag(unused_rtx_flag[0])
  );

  spray_result_port u_port_rtx1 (
    .clk(clk),
    .rst(core_rst),
    .in_valid(merge_rtx_valid[1]),
    .in_data(merge_rtx_data[127:64]),
    .space(rtx_space[1]),
    .out_valid(rtx1_valid),
    .out_data(rtx1_data),
    .out_ready(rtx1_ready),
    .sent(rtx_sent[1]),
    .sent_flag(unused_rtx_flag[1])
  );

  // Registers
  logic access;
  logic access_ack;
  logic [31:0] access_ack_data;
  logic [31:0] read_data;
  logic request;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;

  spray_register_port u_register_port (
    .reg_clk(reg_clk),
    .reg_rst(port_rst),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .core_ack(access_ack),
    .core_data(access_ack_data)
  );

  spray_register_access u_register_access (
    .clk(clk),
    .rst(access_rst),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .request(request),
    .ack(access_ack),
    .ack_data(access_ack_data),
    .access(access),
    .read_data(read_data)
  );

  spray_registers u_registers (
    .clk(clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(access),
    .write(request_write),
    .address(request_address),
    .write_data(request_data),
    .read_data(read_data),
    .cfg(cfg),
    .rtt_shift(rtt_shift),
    .all_init_done(all_init_done),
    .ack_accepted(lane_valid[1:0]),
    .txreq_accepted(lane_valid[3:2]),
    .dec_sent(dec_sent),
    .rtx_sent(rtx_sent),
    .congested_sent(congested_sent)
  );

endmodule
