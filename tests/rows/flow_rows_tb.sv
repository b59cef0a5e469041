`timescale 1ns/1ps
// Flow state through the register file and its read bypass, and the cursor rows, at every address
module flow_rows_tb;
  import spray_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int FLOWS = FLOWS_PER_SLICE;
  localparam int STATE_BITS = 64;
  localparam logic [11:0] WEIGHT_INIT = 12'h321;
  localparam logic [7:0] FIRST_RATE_INIT = 8'hA5;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // Stimulus, driven on the rising edge as flip-flops would
  // The falling edge is left free, because a cursor row clocked on it must be seen to change
  // within its write cycle.
  logic [7:0] rate_init = FIRST_RATE_INIT;
  logic read_enable = 1'b0;
  logic [6:0] read_addr = '0;
  logic read_valid = 1'b0;
  logic [6:0] read_stage_addr = '0;
  logic sweep_write = 1'b0;
  logic [6:0] sweep_addr = '0;
  logic update_valid = 1'b0;
  logic [6:0] update_addr = '0;
  logic [STATE_BITS-1:0] update_state = '0;
  logic cursor_write = 1'b0;
  logic [6:0] cursor_addr = '0;
  logic [11:0] cursor_value = '0;
  logic [6:0] cursor_read_addr = '0;

  logic score_valid = 1'b0;
  logic choose_valid = 1'b0;

  always_ff @(posedge clk) begin
    read_valid <= read_enable & ~rst;
    read_stage_addr <= read_addr;
    score_valid <= read_valid;
    choose_valid <= score_valid;
  end

  // Scoreboard and cursor rows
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
  logic [11:0] cursor_read;

  spray_scoreboard u_scoreboard (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .weight_init(WEIGHT_INIT),
    .rate_init(rate_init),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_valid(read_valid),
    .score_valid(score_valid),
    .choose_valid(choose_valid),
    .read_stage_open(1'b0),
    .read_stage_addr(read_stage_addr),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .update_valid(update_valid),
    .update_addr(update_addr),
    .update_words('1),
    .update_entries('0),
    .update_bitmap('0),
    .update_rate(update_state[39:32]),
    .update_base_rtt(update_state[31:24]),
    .update_floor(update_state[23:12]),
    .update_limit(update_state[11:0]),
    .update_guard(update_state[63:40]),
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

  spray_cursor_registers u_cursor_registers (
    .clk(clk),
    .scan_en(1'b0),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .cursor_write(cursor_write),
    .cursor_addr(cursor_addr),
    .cursor_value(cursor_value),
    .read_addr(cursor_read_addr),
    .cursor_read(cursor_read)
  );

  // Models
  // A read sees every update made up to its read-stage cycle, whichever bypass leg carries it.
  // A sweep reaches the register file on the next edge, so no read is placed in the two cycles
  // after a sweep write.
  logic [STATE_BITS-1:0] state_model [FLOWS];
  logic [11:0] cursor_model [FLOWS];
  bit cursor_known [FLOWS];

  int errors = 0;
  int cycle = 0;
  int state_reads = 0;
  int cursor_reads = 0;
  int leg_reads [4] = '{default: 0};
  string leg_names [4] = '{"update", "write-back", "last write", "none"};

  logic [STATE_BITS-1:0] expected_state [3];
  logic [6:0] expected_addr [3];
  int expected_leg [3];
  bit expected_valid [3] = '{default: 1'b0};

  logic [6:0] update_history [2];
  bit update_history_valid [2] = '{default: 1'b0};

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $error("%s (cycle %0d)", what, cycle);
  endfunction

  always @(posedge clk) begin
    logic [STATE_BITS-1:0] held_state;
    int leg;

    cycle++;
    held_state = {held_guard, held_rate, held_base_rtt, held_floor, held_limit};

    // Read register, three cycles after the read stage
    if (expected_valid[2]) begin
      state_reads++;
      leg_reads[expected_leg[2]]++;
      if (held_state !== expected_state[2])
        fail($sformatf("flow %0d state %h, expected %h (leg %s)", expected_addr[2], held_state,
                       expected_state[2], leg_names[expected_leg[2]]));
    end
    for (int stage = 2; stage > 0; stage--) begin
      expected_valid[stage] = expected_valid[stage - 1];
      expected_state[stage] = expected_state[stage - 1];
      expected_addr[stage] = expected_addr[stage - 1];
      expected_leg[stage] = expected_leg[stage - 1];
    end

    // Cursor read before this cycle's write
    if (!rst && cursor_known[cursor_read_addr]) begin
      cursor_reads++;
      if (cursor_read !== cursor_model[cursor_read_addr])
        fail($sformatf("cursor %0d reads %h, expected %h", cursor_read_addr, cursor_read,
                       cursor_model[cursor_read_addr]));
    end

    // Writes of this cycle
    if (sweep_write) begin
      state_model[sweep_addr] = {24'h000000, rate_init, 8'hFF, 24'h000000};
      cursor_model[sweep_addr] = '0;
      cursor_known[sweep_addr] = 1'b1;
    end else if (cursor_write) begin
      cursor_model[cursor_addr] = cursor_value;
      cursor_known[cursor_addr] = 1'b1;
    end
    if (update_valid) state_model[update_addr] = update_state;

    // Read stage, with the leg it should take
    leg = 3;
    if (update_history_valid[1] && update_history[1] == read_stage_addr) leg = 2;
    if (update_history_valid[0] && update_history[0] == read_stage_addr) leg = 1;
    if (update_valid && update_addr == read_stage_addr) leg = 0;
    expected_valid[0] = read_valid;
    expected_state[0] = state_model[read_stage_addr];
    expected_addr[0] = read_stage_addr;
    expected_leg[0] = leg;

    update_history_valid[1] = update_history_valid[0];
    update_history[1] = update_history[0];
    update_history_valid[0] = update_valid;
    update_history[0] = update_addr;
  end

  // Cycles
  // step() ends the current cycle and clears the strobes, and the caller then sets the next
  // cycle's inputs, which win over the clear because they are scheduled after it.
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      read_enable <= 1'b0;
      sweep_write <= 1'b0;
      update_valid <= 1'b0;
      cursor_write <= 1'b0;
    end
  endtask

  task automatic read(int addr);
    read_enable <= 1'b1;
    read_addr <= 7'(addr);
  endtask

  task automatic update(int addr, logic [STATE_BITS-1:0] state);
    update_valid <= 1'b1;
    update_addr <= 7'(addr);
    update_state <= state;
  endtask

  function automatic logic [STATE_BITS-1:0] pattern(int addr);
    logic [6:0] a = 7'(addr);
    return {a[2:0], ~a, 1'b1, a, ~a[5:0], a, 1'b1, ~a, 1'b0, a[3:0], ~a, a[0], a, ~a[4:0]};
  endfunction

  function automatic logic [11:0] cursor_pattern(int addr);
    logic [6:0] a = 7'(addr);
    return {a, ~a[4:0]};
  endfunction

  task automatic sweep();
    for (int addr = 0; addr < FLOWS; addr++) begin
      step();
      sweep_write <= 1'b1;
      sweep_addr <= 7'(addr);
    end
    step(3);
  endtask

  // Reads of every flow with no write near, the cursor read at the same address
  task automatic read_all();
    for (int addr = 0; addr < FLOWS; addr++) begin
      step();
      read(addr);
      cursor_read_addr <= 7'(addr);
    end
    step(4);
  endtask

  task automatic write_all(bit inverted);
    for (int addr = 0; addr < FLOWS; addr++) begin
      step();
      update(addr, inverted ? ~pattern(addr) : pattern(addr));
    end
    step(4);
  endtask

  // One update and one read a cycle over all flows, the read placed to meet its own flow's update
  // on the given leg. Every update writes the complement of the flow's state, so the register
  // file holds the other value in every bit.
  task automatic stream(int leg);
    for (int index = -1; index <= FLOWS + 1; index++) begin
      int read_index = index + 1 - leg;
      step();
      if (index >= 0 && index < FLOWS) update(index, ~state_model[index]);
      if (read_index >= 0 && read_index < FLOWS) read(read_index);
    end
    step(4);
  endtask

  // Three updates of one flow on successive cycles, read on each of six cycles from the first, so
  // that the read stage finds the flow on up to three legs at once and must take the youngest.
  task automatic youngest(int addr);
    logic [STATE_BITS-1:0] first = state_model[addr] ^ 64'h5555_5555_5555_5555;
    logic [STATE_BITS-1:0] second = state_model[addr] ^ 64'hAAAA_AAAA_AAAA_AAAA;
    logic [STATE_BITS-1:0] third = ~state_model[addr];
    step();
    update(addr, first);
    read(addr);
    step();
    update(addr, second);
    read(addr);
    step();
    update(addr, third);
    read(addr);
    for (int cycles = 0; cycles < 3; cycles++) begin
      step();
      read(addr);
    end
    step(4);
  endtask

  // Each flow's cursor written, read in its write cycle (the old value) and then at every address
  task automatic cursor_walk(bit inverted);
    for (int addr = 0; addr < FLOWS; addr++) begin
      step();
      cursor_write <= 1'b1;
      cursor_addr <= 7'(addr);
      cursor_value <= inverted ? ~cursor_pattern(addr) : cursor_pattern(addr);
      cursor_read_addr <= 7'(addr);
      for (int offset = 1; offset <= FLOWS; offset++) begin
        step();
        cursor_read_addr <= 7'(addr + offset);
      end
    end
    step(2);
  endtask

  task automatic conclude();
    $display("flow_rows: %0d state reads (%0d update, %0d write-back, %0d last write, %0d register file), %0d cursor reads",
             state_reads, leg_reads[0], leg_reads[1], leg_reads[2], leg_reads[3], cursor_reads);
    $display("flow_rows: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("FLOW ROWS PASS");
      $finish;
    end
    $display("FLOW ROWS FAIL");
    $fatal(1, "flow_rows: %0d errors", errors);
  endtask

  initial begin
    // Reset
    // The assertions' reset flag needs eight reset cycles in a row.
    step(RESET_CYCLES);
    rst <= 1'b0;

    // Sweep
    sweep();
    read_all();

    // Patterns and their complements, read far from the writes
    write_all(1'b0);
    read_all();
    write_all(1'b1);
    read_all();

    // Each bypass leg, twice so that every bit goes both ways
    for (int leg = 0; leg < 3; leg++) begin
      stream(leg);
      stream(leg);
    end
    read_all();

    // Legs holding the same flow
    for (int addr = 0; addr < FLOWS; addr++) youngest(addr);
    read_all();

    // Cursor rows
    cursor_walk(1'b0);
    cursor_walk(1'b1);
    read_all();

    // A second sweep over written state, with the other initial rate
    rate_init <= ~FIRST_RATE_INIT;
    sweep();
    read_all();
    step(4);

    if (state_reads != 19 * FLOWS)
      fail($sformatf("%0d state reads checked", state_reads));
    for (int leg = 0; leg < 3; leg++)
      if (leg_reads[leg] < 2 * FLOWS) fail($sformatf("%0d reads on the %s leg", leg_reads[leg], leg_names[leg]));
    conclude();
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog");
    conclude();
  end

endmodule
