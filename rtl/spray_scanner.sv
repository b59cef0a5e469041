// Bitmap hole scanner
//
// Stage 1 finds the first two zero bits of the flow's bitmap between the scan
// start and the limit. We search on bit indexes rather than on a rotated copy.
// The range is split at index 255 into an upper and a lower part, each masked
// by thermometer codes and searched by its own tree, and holes in the upper
// part come first. Stage 2 drops the first hole when the event one ahead on the
// same flow has just requested it, and sets the request and the new cursor.
// The flow compares of stage 1 are made a cycle early on the address that
// enters it next (s0_addr), since they select the cursor ahead of the search.
module spray_scanner
  import spray_pkg::*;
#(
  parameter int TAG_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic [ADDR_BITS-1:0]   s0_addr,

  input  logic                   s1_valid,
  input  logic [ADDR_BITS-1:0]   s1_addr,
  input  logic                   s1_write_cursor,
  input  logic                   s1_open,
  input  logic                   s1_scan,
  input  logic                   s1_trimmed,
  input  logic [SEQ_BITS-1:0]    s1_trimmed_pos,
  input  logic [SEQ_BITS-1:0]    s1_floor,
  input  logic [SEQ_BITS-1:0]    s1_cursor,
  input  logic [SEQ_BITS-1:0]    s1_limit,
  input  logic [BITMAP_BITS-1:0] s1_bitmap,
  input  logic [TAG_BITS-1:0]    s1_tag,

  output logic                   cursor_write,
  output logic [ADDR_BITS-1:0]   cursor_addr,
  output logic [SEQ_BITS-1:0]    cursor_value,

  output logic                   out_valid,
  output logic [ADDR_BITS-1:0]   out_addr,
  output logic                   out_request,
  output logic [1:0]             out_reason,
  output logic [SEQ_BITS-1:0]    out_pos,
  output logic [TAG_BITS-1:0]    out_tag
);

  localparam int INDEX_BITS = $clog2(BITMAP_BITS);
  localparam int DIGIT_BITS = INDEX_BITS / 2;
  localparam int DIGITS = 1 << DIGIT_BITS;

  typedef logic [SEQ_BITS-1:0] seq_t;
  typedef logic [INDEX_BITS-1:0] index_t;
  typedef logic [BITMAP_BITS-1:0] bits_t;

  typedef struct packed {
    logic   first_found;
    index_t first;
    logic   second_found;
    index_t second;
  } holes_t;

  // Search helpers
  function automatic holes_t merge(holes_t low, holes_t high);
    holes_t result;

    result.first_found = low.first_found | high.first_found;
    result.first = low.first_found ? low.first : high.first;
    result.second_found = low.second_found | high.second_found | (low.first_found & high.first_found);
    if (low.second_found) begin
      result.second = low.second;
    end else if (low.first_found) begin
      result.second = high.first;
    end else begin
      result.second = high.second;
    end
    return result;
  endfunction

  function automatic holes_t first_two(bits_t zeros);
    holes_t node [BITMAP_BITS];

    for (int index = 0; index < BITMAP_BITS; index++) begin
      node[index].first_found = zeros[index];
      node[index].first = index_t'(index);
      node[index].second_found = 1'b0;
      node[index].second = index_t'(index);
    end
    for (int width = BITMAP_BITS / 2; width > 0; width = width / 2) begin
      for (int pair = 0; pair < width; pair++) begin
        node[pair] = merge(node[2 * pair], node[2 * pair + 1]);
      end
    end
    return node[0];
  endfunction

  // Bits at or above an index, decoded from its two digits
  function automatic bits_t at_or_above(index_t index);
    logic [DIGITS-1:0] high_above;
    logic [DIGITS-1:0] high_equal;
    logic [DIGITS-1:0] low_at_or_above;
    bits_t result;

    for (int digit = 0; digit < DIGITS; digit++) begin
      high_above[digit] = DIGIT_BITS'(digit) > index[INDEX_BITS-1:DIGIT_BITS];
      high_equal[digit] = DIGIT_BITS'(digit) == index[INDEX_BITS-1:DIGIT_BITS];
      low_at_or_above[digit] = DIGIT_BITS'(digit) >= index[DIGIT_BITS-1:0];
    end
    for (int bit_index = 0; bit_index < BITMAP_BITS; bit_index++) begin
      result[bit_index] = high_above[bit_index / DIGITS] | (high_equal[bit_index / DIGITS] & low_at_or_above[bit_index % DIGITS]);
    end
    return result;
  endfunction

  // Stage 2 register
  logic                  s2_valid_q;
  logic [ADDR_BITS-1:0]  s2_addr_q;
  logic                  s2_write_cursor_q;
  logic                  s2_open_q;
  logic                  s2_scan_q;
  logic                  s2_trimmed_q;
  seq_t                  s2_trimmed_pos_q;
  seq_t                  s2_floor_q;
  seq_t                  s2_start_q;
  seq_t                  s2_start_offset_q;
  holes_t                s2_holes_q;
  logic [TAG_BITS-1:0]   s2_tag_q;

  // Registered output, with the cursor write that went with it
  logic                  out_cursor_write_q;
  seq_t                  out_cursor_value_q;

  // Cursor in effect
  // The event two ahead has finished, and its cursor write is taken from the
  // registered output. An open one ahead on the same flow resets the cursor to
  // its floor, which is already in the stage 2 register, so we use it here.
  // Any other cursor write one ahead only moves the cursor past holes that
  // this search also finds, and stage 2 corrects for it.
  logic same_one_ahead_q;
  logic same_two_ahead_q;
  logic open_one_ahead;
  logic write_two_ahead;
  seq_t read_offset;
  seq_t opened_offset;
  seq_t written_offset;
  seq_t cursor;
  seq_t cursor_offset;

  assign open_one_ahead = s2_valid_q && s2_open_q && same_one_ahead_q;
  assign write_two_ahead = out_valid && out_cursor_write_q && same_two_ahead_q;
  assign read_offset = s1_cursor - s1_floor;
  assign opened_offset = s2_floor_q - s1_floor;
  assign written_offset = out_cursor_value_q - s1_floor;

  always_comb begin
    if (open_one_ahead) begin
      cursor = s2_floor_q;
      cursor_offset = opened_offset;
    end else if (write_two_ahead) begin
      cursor = out_cursor_value_q;
      cursor_offset = written_offset;
    end else begin
      cursor = s1_cursor;
      cursor_offset = read_offset;
    end
  end

  // Scan range
  // Offsets from the floor run from the start up to the limit, at most 256.
  // In bit indexes the range begins at start_index and wraps past index 255
  // when the end index is not above it.
  logic   cursor_ahead;
  seq_t   start;
  seq_t   start_offset;
  seq_t   span;
  logic   span_full;
  logic   in_range;
  index_t start_index;
  index_t end_index;
  logic   wraps;
  bits_t  from_start;
  bits_t  below_end;

  assign cursor_ahead = !cursor_offset[SEQ_BITS-1];
  assign start = cursor_ahead ? cursor : s1_floor;
  assign start_offset = cursor_ahead ? cursor_offset : '0;
  assign span = s1_limit - s1_floor;
  assign span_full = span >= seq_t'(BITMAP_BITS);
  assign in_range = start_offset < (span_full ? seq_t'(BITMAP_BITS) : span);

  assign start_index = start[INDEX_BITS-1:0];
  assign end_index = span_full ? s1_floor[INDEX_BITS-1:0] : s1_limit[INDEX_BITS-1:0];
  assign wraps = end_index <= start_index;
  assign from_start = at_or_above(start_index);
  assign below_end = ~at_or_above(end_index);

  // First two holes
  bits_t  upper_zeros;
  bits_t  lower_zeros;
  holes_t upper_holes;
  holes_t lower_holes;
  holes_t holes;

  assign upper_zeros = ~s1_bitmap & from_start & (below_end | {BITMAP_BITS{wraps}});
  assign lower_zeros = ~s1_bitmap & below_end & {BITMAP_BITS{wraps}};
  assign upper_holes = first_two(upper_zeros);
  assign lower_holes = first_two(lower_zeros);

  always_comb begin
    holes = merge(upper_holes, lower_holes);
    holes.first_found = holes.first_found && in_range;
    holes.second_found = holes.second_found && in_range;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid;
    end
  end

  // Next cycle s1_addr moves to s2_addr_q and s2_addr_q to out_addr, while s0_addr enters stage 1.
  always_ff @(posedge clk) begin
    same_one_ahead_q <= s0_addr == s1_addr;
    same_two_ahead_q <= s0_addr == s2_addr_q;
  end

  always_ff @(posedge clk) begin
    s2_addr_q <= s1_addr;
    s2_write_cursor_q <= s1_write_cursor;
    s2_open_q <= s1_open;
    s2_scan_q <= s1_scan;
    s2_trimmed_q <= s1_trimmed;
    s2_trimmed_pos_q <= s1_trimmed_pos;
    s2_floor_q <= s1_floor;
    s2_start_q <= start;
    s2_start_offset_q <= start_offset;
    s2_holes_q <= holes;
    s2_tag_q <= s1_tag;
  end

  // Hole positions
  function automatic seq_t position(index_t index, seq_t floor);
    logic [SEQ_BITS-INDEX_BITS-1:0] upper;

    upper = floor[SEQ_BITS-1:INDEX_BITS];
    if (index < floor[INDEX_BITS-1:0]) begin
      upper = upper + 1'b1;
    end
    return {upper, index};
  endfunction

  seq_t first_pos;
  seq_t second_pos;

  assign first_pos = position(s2_holes_q.first, s2_floor_q);
  assign second_pos = position(s2_holes_q.second, s2_floor_q);

  // Event one ahead
  // The registered output now holds the event one ahead. When it requested
  // our first hole, the second one is ours. When it wrote the cursor past our
  // start, its value is the start.
  logic hole_one_ahead;
  logic write_one_ahead;
  seq_t ahead_offset;
  seq_t ahead_distance;
  logic drop_first;
  logic hole_found;
  seq_t hole_pos;
  seq_t start_after;

  assign hole_one_ahead = out_valid && out_request && out_reason == REASON_HOLE && out_addr == s2_addr_q;
  assign write_one_ahead = out_valid && out_cursor_write_q && out_addr == s2_addr_q;
  assign ahead_offset = out_cursor_value_q - s2_floor_q;
  assign ahead_distance = first_pos - out_pos;
  assign drop_first = hole_one_ahead && first_pos == out_pos;
  assign hole_found = drop_first ? s2_holes_q.second_found : s2_holes_q.first_found;
  assign hole_pos = drop_first ? second_pos : first_pos;

  always_comb begin
    start_after = s2_start_q;
    if (write_one_ahead && !ahead_offset[SEQ_BITS-1] && ahead_offset > s2_start_offset_q) begin
      start_after = out_cursor_value_q;
    end
  end

  // Request and cursor
  logic request;

  assign request = s2_valid_q && (s2_trimmed_q || (s2_scan_q && hole_found));
  assign cursor_write = s2_valid_q && s2_write_cursor_q;
  assign cursor_addr = s2_addr_q;

  always_comb begin
    if (s2_open_q) begin
      cursor_value = s2_floor_q;
    end else if (s2_scan_q && hole_found) begin
      cursor_value = hole_pos + 1'b1;
    end else begin
      cursor_value = start_after;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    out_addr <= s2_addr_q;
    out_request <= request;
    out_reason <= s2_trimmed_q ? REASON_TRIMMED : REASON_HOLE;
    out_pos <= s2_trimmed_q ? s2_trimmed_pos_q : hole_pos;
    out_tag <= s2_tag_q;
    out_cursor_write_q <= cursor_write;
    out_cursor_value_q <= cursor_value;
  end

  // Assertions wait for the reset, also while it is still unknown
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  // The early flow compares agree with the addresses they stand for
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) s1_valid && s2_valid_q |-> same_one_ahead_q == (s2_addr_q == s1_addr));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) s1_valid && out_valid |-> same_two_ahead_q == (out_addr == s1_addr));

  // Event kinds are exclusive, and a hole requested one ahead is never passed
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) s1_valid |-> $onehot0({s1_open, s1_scan, s1_trimmed}));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) s2_valid_q && s2_scan_q && hole_one_ahead && s2_holes_q.first_found |-> !ahead_distance[SEQ_BITS-1]);

endmodule
