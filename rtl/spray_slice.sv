// Slice partition: 128 flows, their queue, the pipeline and the two result FIFOs
//
// Events are issued one a cycle from the queue, read the flow's state from the macros, select a
// path for transmit requests, update the state and write it back, and acknowledgments then scan
// the bitmap for a hole. Every input is registered once at the edge and
// every output comes from a flip-flop.
module spray_slice
  import spray_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,
  input  logic [2:0]                  slice_id,
  input  logic [CONFIG_BITS-1:0]      cfg,

  input  logic [LANES-1:0]            req_valid,
  input  logic [LANES*3-1:0]          req_slice,
  input  logic [LANES*EVENT_BITS-1:0] req_event,
  output logic                        queue_credit,
  output logic                        init_done,

  output logic                        dec_valid,
  output logic [RESULT_BITS-1:0]      dec_result,
  input  logic                        dec_credit,
  output logic                        rtx_valid,
  output logic [RESULT_BITS-1:0]      rtx_result,
  input  logic                        rtx_credit
);

  localparam int TAG_BITS = 1 + PATH_BITS + PSN_BITS;
  localparam int RESULT_DEPTH = 8;

  logic reset;
  config_t config_word;
  logic [2:0] slice;

  logic head_valid;
  event_t head_event;
  logic issue;
  logic macro_read;
  logic read_valid;
  event_t read_event;
  logic score_valid;
  logic choose_valid;
  logic sweep_write;
  logic [6:0] sweep_addr;
  logic [3:0] dec_space;
  logic [3:0] rtx_space;

  logic [15:0] lfsr_state;

  logic [11:0] cursor_read;

  path_entry_t [PATHS-1:0] read_entries;
  path_entry_t [PATHS-1:0] held_entries;
  logic [BITMAP_BITS-1:0] held_bitmap;
  logic [7:0] held_rate;
  logic [7:0] held_base_rtt;
  logic [11:0] held_floor;
  logic [11:0] held_limit;
  reroute_guard_t held_guard;
  logic wb_valid;
  logic [6:0] wb_addr;
  path_entry_t [PATHS-1:0] wb_entries;
  logic [BITMAP_BITS-1:0] wb_bitmap;
  logic [7:0] wb_rate;
  logic [7:0] wb_base_rtt;
  logic [11:0] wb_floor;
  logic [11:0] wb_limit;
  reroute_guard_t wb_guard;
  logic last_valid;
  logic [6:0] last_addr;
  path_entry_t [PATHS-1:0] last_entries;
  logic [BITMAP_BITS-1:0] last_bitmap;
  logic [7:0] last_rate;
  logic [7:0] last_base_rtt;
  logic [11:0] last_floor;
  logic [11:0] last_limit;
  reroute_guard_t last_guard;

  logic update_valid;
  event_t update_event;
  logic [PATH_BITS-1:0] update_path;
  path_entry_t [PATHS-1:0] new_entries;
  logic [BITMAP_BITS-1:0] new_bitmap;
  logic [7:0] new_rate;
  logic [7:0] new_base_rtt;
  logic [11:0] new_floor;
  logic [11:0] new_limit;
  reroute_guard_t new_guard;
  logic [MACROS-1:0] new_words;
  logic dec_push;
  result_t dec_push_result;

  logic scan_valid;
  logic [6:0] scan_addr;
  logic scan_write_cursor;
  logic scan_open;
  logic scan_hole;
  logic scan_trimmed;
  logic [11:0] scan_trimmed_pos;
  logic [11:0] scan_cursor;
  logic scan_port;
  logic [PATH_BITS-1:0] scan_path;
  logic [PSN_BITS-1:0] scan_psn;

  logic cursor_write;
  logic [6:0] cursor_addr;
  logic [11:0] cursor_value;
  logic found_valid;
  logic [6:0] found_addr;
  logic found_request;
  logic [1:0] found_reason;
  logic [11:0] found_pos;
  logic [TAG_BITS-1:0] found_tag;
  logic found_port;
  logic [PATH_BITS-1:0] found_path;
  logic [PSN_BITS-1:0] found_psn;
  logic [11:0] hole_distance;
  retransmit_word_t retransmit;
  result_t rtx_push_result;
  result_t dec_out;
  result_t rtx_out;

  logic unused_scan;

  // Port registers
  always_ff @(posedge clk) begin
    reset <= rst;
    config_word <= config_t'(cfg);
    slice <= slice_id;
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Queue and issue
  spray_slice_queue u_queue (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .slice_id(slice),
    .req_valid(req_valid),
    .req_slice(req_slice),
    .req_event(req_event),
    .issue(issue),
    .head_valid(head_valid),
    .head_event(head_event),
    .queue_credit(queue_credit)
  );

  spray_issue u_issue (
    .clk(clk),
    .rst(reset),
    .head_valid(head_valid),
    .head_event(head_event),
    .dec_space(dec_space),
    .rtx_space(rtx_space),
    .issue(issue),
    .macro_read(macro_read),
    .read_valid(read_valid),
    .read_event(read_event),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .init_done(init_done)
  );

  spray_lfsr u_lfsr (
    .clk(clk),
    .rst(reset),
    .slice_id(slice),
    .state(lfsr_state)
  );

  // Cursor
  spray_cursor_registers u_cursor_registers (
    .clk(clk),
    .scan_en(scan_en),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .cursor_write(cursor_write),
    .cursor_addr(cursor_addr),
    .cursor_value(cursor_value),
    .read_addr(update_event.addr),
    .cursor_read(cursor_read)
  );

  spray_scoreboard u_scoreboard (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .weight_init(config_word.weight_init),
    .rate_init(config_word.rate_init),
    .read_enable(macro_read),
    .read_addr(head_event.addr),
    .read_valid(read_valid),
    .score_valid(score_valid),
    .choose_valid(choose_valid),
    .read_stage_open(~read_event.is_ack & read_event.open),
    .read_stage_addr(read_event.addr),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .update_valid(update_valid),
    .update_addr(update_event.addr),
    .update_words(new_words),
    .update_entries(new_entries),
    .update_bitmap(new_bitmap),
    .update_rate(new_rate),
    .update_base_rtt(new_base_rtt),
    .update_floor(new_floor),
    .update_limit(new_limit),
    .update_guard(new_guard),
    .read_entries(read_entries),
    .held_entries(held_entries),
    .held_bitmap(held_bitmap),
    .held_rate(held_rate),
    .held_base_rtt(held_base_rtt),
    .held_floor(held_floor),
    .held_limit(held_limit),
    .held_guard(held_guard),
    .wb_valid(wb_valid),
    .wb_addr(wb_addr),
    .wb_entries(wb_entries),
    .wb_bitmap(wb_bitmap),
    .wb_rate(wb_rate),
    .wb_base_rtt(wb_base_rtt),
    .wb_floor(wb_floor),
    .wb_limit(wb_limit),
    .wb_guard(wb_guard),
    .last_valid(last_valid),
    .last_addr(last_addr),
    .last_entries(last_entries),
    .last_bitmap(last_bitmap),
    .last_rate(last_rate),
    .last_base_rtt(last_base_rtt),
    .last_floor(last_floor),
    .last_limit(last_limit),
    .last_guard(last_guard)
  );

  // Selection and update
  spray_selector u_selector (
    .clk(clk),
    .rst(reset),
    .weight_init(config_word.weight_init),
    .weight_floor(config_word.weight_floor),
    .inflight_shift(config_word.inflight_shift),
    .read_valid(read_valid),
    .read_event(read_event),
    .read_entries(read_entries),
    .score_valid(score_valid),
    .choose_valid(choose_valid),
    .update_valid(update_valid),
    .update_event(update_event),
    .update_path(update_path)
  );

  spray_path_update u_path_update (
    .clk(clk),
    .rst(reset),
    .cfg(config_word),
    .slice_id(slice),
    .lfsr_state(lfsr_state),
    .update_valid(update_valid),
    .update_event(update_event),
    .update_path(update_path),
    .held_entries(held_entries),
    .held_bitmap(held_bitmap),
    .held_rate(held_rate),
    .held_base_rtt(held_base_rtt),
    .held_floor(held_floor),
    .held_limit(held_limit),
    .held_guard(held_guard),
    .wb_valid(wb_valid),
    .wb_addr(wb_addr),
    .wb_entries(wb_entries),
    .wb_bitmap(wb_bitmap),
    .wb_rate(wb_rate),
    .wb_base_rtt(wb_base_rtt),
    .wb_floor(wb_floor),
    .wb_limit(wb_limit),
    .wb_guard(wb_guard),
    .last_valid(last_valid),
    .last_addr(last_addr),
    .last_entries(last_entries),
    .last_bitmap(last_bitmap),
    .last_rate(last_rate),
    .last_base_rtt(last_base_rtt),
    .last_floor(last_floor),
    .last_limit(last_limit),
    .last_guard(last_guard),
    .cursor_read(cursor_read),
    .new_entries(new_entries),
    .new_bitmap(new_bitmap),
    .new_rate(new_rate),
    .new_base_rtt(new_base_rtt),
    .new_floor(new_floor),
    .new_limit(new_limit),
    .new_guard(new_guard),
    .new_words(new_words),
    .dec_push(dec_push),
    .dec_result(dec_push_result),
    .scan_valid(scan_valid),
    .scan_addr(scan_addr),
    .scan_write_cursor(scan_write_cursor),
    .scan_open(scan_open),
    .scan_hole(scan_hole),
    .scan_trimmed(scan_trimmed),
    .scan_trimmed_pos(scan_trimmed_pos),
    .scan_cursor(scan_cursor),
    .scan_port(scan_port),
    .scan_path(scan_path),
    .scan_psn(scan_psn)
  );

  // Scanner, fed from the write-back register
  spray_scanner #(
    .TAG_BITS(TAG_BITS)
  ) u_scanner (
    .clk(clk),
    .rst(reset),
    .s0_addr(update_event.addr),
    .s1_valid(scan_valid),
    .s1_addr(scan_addr),
    .s1_write_cursor(scan_write_cursor),
    .s1_open(scan_open),
    .s1_scan(scan_hole),
    .s1_trimmed(scan_trimmed),
    .s1_trimmed_pos(scan_trimmed_pos),
    .s1_floor(wb_floor),
    .s1_cursor(scan_cursor),
    .s1_limit(wb_limit),
    .s1_bitmap(wb_bitmap),
    .s1_tag({scan_port, scan_path, scan_psn}),
    .cursor_write(cursor_write),
    .cursor_addr(cursor_addr),
    .cursor_value(cursor_value),
    .out_valid(found_valid),
    .out_addr(found_addr),
    .out_request(found_request),
    .out_reason(found_reason),
    .out_pos(found_pos),
    .out_tag(found_tag)
  );

  // Retransmit word
  // The hole lies within 256 of the acknowledged PSN, so its upper bits follow from the distance
  // between the two positions.
  assign {found_port, found_path, found_psn} = found_tag;
  assign hole_distance = found_pos - found_psn[11:0];

  always_comb begin
    retransmit = '0;
    retransmit.reason = found_reason;
    retransmit.path = found_path;
    retransmit.psn = found_psn + {{(PSN_BITS - 12){hole_distance[11]}}, hole_distance};
    retransmit.flow = {found_addr, slice};
  end

  assign rtx_push_result.port = found_port;
  assign rtx_push_result.data = retransmit;

  // Result FIFOs
  spray_result_fifo #(
    .DEPTH(RESULT_DEPTH),
    .CREDITS(RESULT_CREDITS)
  ) u_dec_fifo (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .push_valid(dec_push),
    .push_result(dec_push_result),
    .space(dec_space),
    .out_valid(dec_valid),
    .out_result(dec_out),
    .credit(dec_credit)
  );

  spray_result_fifo #(
    .DEPTH(RESULT_DEPTH),
    .CREDITS(RESULT_CREDITS)
  ) u_rtx_fifo (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .push_valid(found_valid & found_request),
    .push_result(rtx_push_result),
    .space(rtx_space),
    .out_valid(rtx_valid),
    .out_result(rtx_out),
    .credit(rtx_credit)
  );

  assign dec_result = dec_out;
  assign rtx_result = rtx_out;

endmodule
