// Scoreboard, bitmap and flow-state macros, the read bypass and the registers that carry a flow's
// state
//
// An event reads its flow's words at issue and writes them back five cycles later from the
// write-back register. In the read cycle the macro data is replaced by the youngest of the update
// output, the write-back register and the last write when one of them holds the same address. The
// result goes into the read register for the selector and is then held two more cycles for the
// update stage. Each macro is clocked only for the reads and writes that need it: an open request
// reads nothing, and a write-back writes only the words that its event can change.
module spray_scoreboard
  import spray_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [11:0]                weight_init,
  input  logic [7:0]                 rate_init,

  input  logic                       read_enable,
  input  logic [6:0]                 read_addr,

  input  logic                       read_valid,
  input  logic                       score_valid,
  input  logic                       choose_valid,
  input  logic                       read_stage_open,
  input  logic [6:0]                 read_stage_addr,

  input  logic                       sweep_write,
  input  logic [6:0]                 sweep_addr,

  input  logic                       update_valid,
  input  logic [6:0]                 update_addr,
  input  logic [MACROS-1:0]          update_words,
  input  path_entry_t [PATHS-1:0]    update_entries,
  input  logic [BITMAP_BITS-1:0]     update_bitmap,
  input  logic [7:0]                 update_rate,
  input  logic [7:0]                 update_base_rtt,
  input  logic [11:0]                update_floor,
  input  logic [11:0]                update_limit,
  input  reroute_guard_t             update_guard,

  output path_entry_t [PATHS-1:0]    read_entries,

  output path_entry_t [PATHS-1:0]    held_entries,
  output logic [BITMAP_BITS-1:0]     held_bitmap,
  output logic [7:0]                 held_rate,
  output logic [7:0]                 held_base_rtt,
  output logic [11:0]                held_floor,
  output logic [11:0]                held_limit,
  output reroute_guard_t             held_guard,

  output logic                       wb_valid,
  output logic [6:0]                 wb_addr,
  output path_entry_t [PATHS-1:0]    wb_entries,
  output logic [BITMAP_BITS-1:0]     wb_bitmap,
  output logic [7:0]                 wb_rate,
  output logic [7:0]                 wb_base_rtt,
  output logic [11:0]                wb_floor,
  output logic [11:0]                wb_limit,
  output reroute_guard_t             wb_guard,

  output logic                       last_valid,
  output logic [6:0]                 last_addr,
  output path_entry_t [PATHS-1:0]    last_entries,
  output logic [BITMAP_BITS-1:0]     last_bitmap,
  output logic [7:0]                 last_rate,
  output logic [7:0]                 last_base_rtt,
  output logic [11:0]                last_floor,
  output logic [11:0]                last_limit,
  output reroute_guard_t             last_guard
);

  localparam int WORD_BITS = 64;
  localparam int ENTRY_BITS = $bits(path_entry_t);

  path_entry_t [PATHS-1:0] macro_entries;
  logic [BITMAP_BITS-1:0] macro_bitmap;
  logic [WORD_BITS-1:0] macro_state;
  path_entry_t [PATHS-1:0] init_entries;
  path_entry_t [PATHS-1:0] write_entries;
  logic [BITMAP_BITS-1:0] write_bitmap;
  logic [WORD_BITS-1:0] write_state;
  logic [MACROS-1:0] wb_words;
  logic [MACROS-1:0] write_enable;
  logic [6:0] write_addr;

  logic update_hit;
  logic wb_hit;
  logic last_hit;

  logic [BITMAP_BITS-1:0] read_bitmap;
  logic [7:0] read_rate;
  logic [7:0] read_base_rtt;
  logic [11:0] read_floor;
  logic [11:0] read_limit;
  reroute_guard_t read_guard;

  path_entry_t [PATHS-1:0] carry_entries;
  logic [BITMAP_BITS-1:0] carry_bitmap;
  logic [7:0] carry_rate;
  logic [7:0] carry_base_rtt;
  logic [11:0] carry_floor;
  logic [11:0] carry_limit;
  reroute_guard_t carry_guard;

  // Write port, from the write-back register or the sweep
  for (genvar path = 0; path < PATHS; path++) begin : g_init
    assign init_entries[path].inflight = '0;
    assign init_entries[path].srtt = '0;
    assign init_entries[path].weight = weight_init;
    assign init_entries[path].entropy_offset = 6'(path);
  end

  assign write_enable = {MACROS{sweep_write}} | ({MACROS{wb_valid}} & wb_words);
  assign write_addr = sweep_write ? sweep_addr : wb_addr;
  assign write_entries = sweep_write ? init_entries : wb_entries;
  assign write_bitmap = sweep_write ? '1 : wb_bitmap;
  assign write_state = sweep_write ? {24'h000000, rate_init, 8'hFF, 24'h000000}
                                   : {wb_guard, wb_rate, wb_base_rtt, wb_floor, wb_limit};

  // Macros
  for (genvar macro = 0; macro < SCOREBOARD_MACROS; macro++) begin : g_scoreboard
    logic [WORD_BITS-1:0] data;

    spray_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_addr(read_addr),
      .read_data(data),
      .write_enable(write_enable[macro]),
      .write_addr(write_addr),
      .write_data({write_entries[2 * macro + 1], write_entries[2 * macro]})
    );

    assign macro_entries[2 * macro] = data[ENTRY_BITS-1:0];
    assign macro_entries[2 * macro + 1] = data[2 * ENTRY_BITS - 1:ENTRY_BITS];

  end

  for (genvar macro = 0; macro < BITMAP_MACROS; macro++) begin : g_bitmap
    spray_sram u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_addr(read_addr),
      .read_data(macro_bitmap[WORD_BITS * macro +: WORD_BITS]),
      .write_enable(write_enable[SCOREBOARD_MACROS + macro]),
      .write_addr(write_addr),
      .write_data(write_bitmap[WORD_BITS * macro +: WORD_BITS])
    );

  end

  spray_sram u_flow_state (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(macro_state),
    .write_enable(write_enable[MACROS-1]),
    .write_addr(write_addr),
    .write_data(write_state)
  );

  // Read bypass
  // The macro's own data is undefined when the last write hit the word on the read edge, so the
  // last-write leg is needed for correctness and not only for speed.
  assign update_hit = update_valid && update_addr == read_stage_addr;
  assign wb_hit = wb_valid && wb_addr == read_stage_addr;
  assign last_hit = last_valid && last_addr == read_stage_addr;

  // Stage registers
  // Each stage register is clocked only when its stage holds an event, through a gate of its own.
  // Its data is read only with that stage's valid, so the flops need no load enable.
  logic read_clk;
  logic carry_clk;
  logic held_clk;
  logic wb_clk;
  logic last_clk;

  spray_clock_gate u_read_register_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  spray_clock_gate u_carry_register_gate (
    .clk(clk),
    .enable(score_valid),
    .scan_en(scan_en),
    .gated_clk(carry_clk)
  );

  spray_clock_gate u_held_register_gate (
    .clk(clk),
    .enable(choose_valid),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  spray_clock_gate u_wb_register_gate (
    .clk(clk),
    .enable(update_valid),
    .scan_en(scan_en),
    .gated_clk(wb_clk)
  );

  spray_clock_gate u_last_register_gate (
    .clk(clk),
    .enable(wb_valid),
    .scan_en(scan_en),
    .gated_clk(last_clk)
  );

  always_ff @(posedge read_clk) begin
    if (update_hit) begin
      read_entries <= update_entries;
      read_bitmap <= update_bitmap;
      read_rate <= update_rate;
      read_base_rtt <= update_base_rtt;
      read_floor <= update_floor;
      read_limit <= update_limit;
      read_guard <= update_guard;
    end else if (wb_hit) begin
      read_entries <= wb_entries;
      read_bitmap <= wb_bitmap;
      read_rate <= wb_rate;
      read_base_rtt <= wb_base_rtt;
      read_floor <= wb_floor;
      read_limit <= wb_limit;
      read_guard <= wb_guard;
    end else if (last_hit) begin
      read_entries <= last_entries;
      read_bitmap <= last_bitmap;
      read_rate <= last_rate;
      read_base_rtt <= last_base_rtt;
      read_floor <= last_floor;
      read_limit <= last_limit;
      read_guard <= last_guard;
    end else begin
      read_entries <= macro_entries;
      read_bitmap <= macro_bitmap;
      {read_guard, read_rate, read_base_rtt, read_floor, read_limit} <= macro_state;
    end
  end

  // Held through the two selection stages
  always_ff @(posedge carry_clk) begin
    carry_entries <= read_entries;
    carry_bitmap <= read_bitmap;
    carry_rate <= read_rate;
    carry_base_rtt <= read_base_rtt;
    carry_floor <= read_floor;
    carry_limit <= read_limit;
    carry_guard <= read_guard;
  end

  always_ff @(posedge held_clk) begin
    held_entries <= carry_entries;
    held_bitmap <= carry_bitmap;
    held_rate <= carry_rate;
    held_base_rtt <= carry_base_rtt;
    held_floor <= carry_floor;
    held_limit <= carry_limit;
    held_guard <= carry_guard;
  end

  // Write-back and last write
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      wb_valid <= update_valid;
      last_valid <= wb_valid;
    end
  end

  always_ff @(posedge wb_clk) begin
    wb_addr <= update_addr;
    wb_words <= update_words;
    wb_entries <= update_entries;
    wb_bitmap <= update_bitmap;
    wb_rate <= update_rate;
    wb_base_rtt <= update_base_rtt;
    wb_floor <= update_floor;
    wb_limit <= update_limit;
    wb_guard <= update_guard;
  end

  always_ff @(posedge last_clk) begin
    last_addr <= wb_addr;
    last_entries <= wb_entries;
    last_bitmap <= wb_bitmap;
    last_rate <= wb_rate;
    last_base_rtt <= wb_base_rtt;
    last_floor <= wb_floor;
    last_limit <= wb_limit;
    last_guard <= wb_guard;
  end

`ifndef SYNTHESIS
  // Flow state as flip-flop rows would hold it, written on the same edges as the macro and read
  // combinationally in the read cycle. The macro read with its bypass must give the same word.
  logic [WORD_BITS-1:0] state_rows [FLOWS_PER_SLICE];
  logic [WORD_BITS-1:0] state_expected;
  logic state_check;
  logic reset_seen;

  spray_reset_seen u_reset_seen (
    .clk(clk),
    .rst(rst),
    .seen(reset_seen)
  );

  always_ff @(posedge clk) begin
    if (sweep_write) begin
      state_rows[sweep_addr] <= {24'h000000, rate_init, 8'hFF, 24'h000000};
    end else if (wb_valid) begin
      state_rows[wb_addr] <= {wb_guard, wb_rate, wb_base_rtt, wb_floor, wb_limit};
    end
  end

  always_ff @(posedge clk) begin
    state_check <= read_valid & ~read_stage_open;
    if (update_valid && update_addr == read_stage_addr) begin
      state_expected <= {update_guard, update_rate, update_base_rtt, update_floor, update_limit};
    end else if (wb_valid && wb_addr == read_stage_addr) begin
      state_expected <= {wb_guard, wb_rate, wb_base_rtt, wb_floor, wb_limit};
    end else begin
      state_expected <= state_rows[read_stage_addr];
    end
  end

  flow_state_read : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    state_check |-> {read_guard, read_rate, read_base_rtt, read_floor, read_limit} == state_expected);

  // Clocked accesses
  // Every word as the macros would hold it if each were written on every write-back. A read edge
  // must have fetched the address whenever the read register takes macro data, and a write edge
  // must have come with every write-back or sweep that changes a word.
  logic [WORD_BITS-1:0] write_word [MACROS];
  logic [MACROS-1:0] read_clocked;
  logic [6:0] read_clocked_addr [MACROS];
  logic [MACROS-1:0] write_clocked;
  logic [6:0] write_clocked_addr [MACROS];

  for (genvar macro = 0; macro < SCOREBOARD_MACROS; macro++) begin : g_scoreboard_access
    assign write_word[macro] = {write_entries[2 * macro + 1], write_entries[2 * macro]};
    assign read_clocked[macro] = g_scoreboard[macro].u_sram.read_clocked;
    assign read_clocked_addr[macro] = g_scoreboard[macro].u_sram.read_clocked_addr;
    assign write_clocked[macro] = g_scoreboard[macro].u_sram.write_clocked;
    assign write_clocked_addr[macro] = g_scoreboard[macro].u_sram.write_clocked_addr;
  end

  for (genvar macro = 0; macro < BITMAP_MACROS; macro++) begin : g_bitmap_access
    assign write_word[SCOREBOARD_MACROS + macro] = write_bitmap[WORD_BITS * macro +: WORD_BITS];
    assign read_clocked[SCOREBOARD_MACROS + macro] = g_bitmap[macro].u_sram.read_clocked;
    assign read_clocked_addr[SCOREBOARD_MACROS + macro] = g_bitmap[macro].u_sram.read_clocked_addr;
    assign write_clocked[SCOREBOARD_MACROS + macro] = g_bitmap[macro].u_sram.write_clocked;
    assign write_clocked_addr[SCOREBOARD_MACROS + macro] = g_bitmap[macro].u_sram.write_clocked_addr;
  end

  assign write_word[MACROS-1] = write_state;
  assign read_clocked[MACROS-1] = u_flow_state.read_clocked;
  assign read_clocked_addr[MACROS-1] = u_flow_state.read_clocked_addr;
  assign write_clocked[MACROS-1] = u_flow_state.write_clocked;
  assign write_clocked_addr[MACROS-1] = u_flow_state.write_clocked_addr;

  logic [WORD_BITS-1:0] word_rows [MACROS][FLOWS_PER_SLICE];
  logic macro_taken;
  logic [MACROS-1:0] write_needed;
  logic [6:0] write_needed_addr;

  assign macro_taken = read_valid & ~read_stage_open & ~update_hit & ~wb_hit & ~last_hit;

  always_ff @(posedge clk) begin
    write_needed_addr <= write_addr;
    for (int macro = 0; macro < MACROS; macro++) begin
      write_needed[macro] <= (sweep_write | wb_valid) && word_rows[macro][write_addr] !== write_word[macro];
      if (sweep_write | wb_valid) begin
        word_rows[macro][write_addr] <= write_word[macro];
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_access_check
    macro_read_clocked : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      macro_taken |-> read_clocked[macro] && read_clocked_addr[macro] == read_stage_addr)
      else $error("register file %0d: read data taken without a clocked read of address %0d", macro, read_stage_addr);
    macro_write_clocked : assert property (@(posedge clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      write_needed[macro] |-> write_clocked[macro] && write_clocked_addr[macro] == write_needed_addr)
      else $error("register file %0d: a write to address %0d came without a clocked write", macro, write_needed_addr);
  end
`endif

endmodule
