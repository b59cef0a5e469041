  // Runs for faults that the other runs miss

  // Cursor rows and flow-state limits at every address. Each flow starts at its own position, so
  // rows hold distinct values. Two holes per flow: the first is found from the floor, the second
  // only from the stored cursor and limit, read from the rows and the register file.
  function automatic longint row_start(int flow);
    return 4096 * longint'(flow) + 16 * longint'(flow / SLICES);
  endfunction

  task automatic run_rows();
    max_cycles = 80000;
    for (int first = 0; first < FLOWS; first += 128) begin
      for (int f = first; f < first + 128; f++) begin
        send_tx(-1, f, row_start(f), 0, 15, 1);
        send_run(f, row_start(f) + 1, 19);
      end
      drain();
    end

    // Up to the first hole at +4, then on to +12 with the floor held there
    for (int j = 0; j <= 12; j++) begin
      if (j == 4) continue;
      for (int f = 0; f < FLOWS; f++)
        send_ack(f % 2, f, row_start(f) + j, j < 4 ? row_start(f) + j + 1 : row_start(f) + 4,
                 path_of(f, row_start(f) + j));
      drain();
    end

    // +18 under a threshold of 4 sets the limit to +14 and requests +4
    set_config(ADDR_REORDER, 4);
    for (int f = 0; f < FLOWS; f++)
      send_ack(f % 2, f, row_start(f) + 18, row_start(f) + 4, path_of(f, row_start(f) + 18));
    drain();

    // +14 must request +13 from the cursor at +5 and the stored limit at +14
    for (int f = 0; f < FLOWS; f++)
      send_ack(f % 2, f, row_start(f) + 14, row_start(f) + 4, path_of(f, row_start(f) + 14));
    drain();
    set_config(ADDR_REORDER, RESET_REORDER);
  endtask

  // A stale acknowledgment 2,040 below the floor, 0, 1 or 2 events behind another event of its
  // flow. Its limit only follows the floor, so the next acknowledgment requests nothing.
  task automatic stale_far(int flow, int filler, int spacing);
    longint at;
    bit [127:0] ahead;
    bit [127:0] stale;
    bit [127:0] other;
    longint none[$];
    int no_reason[$];
    tx_wait(0, flow, 0, 0, 15, 1);
    send_ack(0, flow, 0, 1, path_of(flow, 0));
    in_order(0, flow, 1, 2100);
    tx_run(0, flow, 2101, 8);
    wait_flow(flow, 0);

    ahead = ack_word(flow, 2101, 2102, path_of(flow, 2101));
    stale = ack_word(flow, 62, 63, path_of(flow, 62));
    other = ack_word(filler, 0, 1, path_of(filler, 0));
    at = cycle + 4;
    put(0, ahead, at);
    if (spacing == 0) begin
      put(1, stale, at);
    end else if (spacing == 1) begin
      put(1, other, at);
      put(0, stale, at + 1);
    end else begin
      put(1, other, at);
      put(0, other, at + 1);
      put(1, stale, at + 1);
    end
    wait_flow(flow, 0, QUIET_CYCLES);
    send_ack(0, flow, 2103, 2102, path_of(flow, 2103));
    case_end($sformatf("far stale, spacing %0d", spacing), flow, 0, none, no_reason, none);
  endtask

  task automatic run_stale_far();
    max_cycles = 60000;
    tx_and_wait(1, 8 * 40 + 3, 0, 0, 15, 1);
    for (int spacing = 0; spacing < 3; spacing++) stale_far(8 * (25 + spacing) + 3, 8 * 40 + 3, spacing);
  endtask

  // A flow used without an open after a core reset, at the address of its slice's last event
  // before the reset
  task automatic run_reset_unopened();
    int flow = 8 * 20 + 6;
    max_cycles = 30000;
    tx_and_wait(0, flow, 3000, 0, 15, 1);
    tx_and_wait(1, flow, 3001);
    send_ack(0, flow, 3000, 3001, path_of(flow, 3000));
    settle();
    core_reset(30);
    wait_ready();
    tx_and_wait(0, flow, 1);
    send_ack(1, flow, 1, 0, path_of(flow, 1));
    settle();
  endtask

  // Reads taken by the core before rst_n falls must return the old value
  task automatic run_reset_reads();
    max_cycles = 30000;
    strict_reads = 1;
    for (int step = 1; step <= 3; step++) core_reset_in_access(1'b0, step);
  endtask
