`timescale 1ns/1ps
// Self-checking testbench of spray_top
module spray_tb;
  import spray_pkg::*;
  import spray_model_pkg::*;
  import spray_traffic_pkg::*;

  localparam int REQUEST_PORTS = 4;
  localparam int RESULT_PORTS = 4;
  localparam int QUIET_CYCLES = 14;
  localparam int RESET_ACT_EDGES = 3;
  localparam int INIT_MIN_CYCLES = 128;
  localparam int INIT_MAX_CYCLES = 170;
  localparam int LATENCY_LIMIT = 12;
  localparam int IDLE_LATENCY = 9;
  localparam real EVENTS_PER_CYCLE_MIN = 3.6;
  localparam int LFSR_READY_STEP = 131;
  localparam int REGISTER_ACCESS_EDGES = 5;
  localparam int REGISTER_RESET_EDGES = 5;
  localparam int COLUMN_AHEAD_LIMIT = 8;
  localparam int QUIET_FOR_LFSR = 100;

  // Clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.371;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Design
  logic [REQUEST_PORTS-1:0] req_valid = '0;
  logic [127:0] req_data[REQUEST_PORTS];
  wire [REQUEST_PORTS-1:0] req_ready;
  logic [RESULT_PORTS-1:0] res_ready = '1;
  wire [RESULT_PORTS-1:0] res_valid;
  wire [63:0] res_data[RESULT_PORTS];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [16:0] scan_out;

  initial for (int i = 0; i < REQUEST_PORTS; i++) req_data[i] = '0;

  spray_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .ack0_valid(req_valid[0]),
    .ack0_ready(req_ready[0]),
    .ack0_data(req_data[0]),
    .ack1_valid(req_valid[1]),
    .ack1_ready(req_ready[1]),
    .ack1_data(req_data[1]),
    .txreq0_valid(req_valid[2]),
    .txreq0_ready(req_ready[2]),
    .txreq0_data(req_data[2][63:0]),
    .txreq1_valid(req_valid[3]),
    .txreq1_ready(req_ready[3]),
    .txreq1_data(req_data[3][63:0]),
    .dec0_valid(res_valid[0]),
    .dec0_ready(res_ready[0]),
    .dec0_data(res_data[0]),
    .dec1_valid(res_valid[1]),
    .dec1_ready(res_ready[1]),
    .dec1_data(res_data[1]),
    .rtx0_valid(res_valid[2]),
    .rtx0_ready(res_ready[2]),
    .rtx0_data(res_data[2]),
    .rtx1_valid(res_valid[3]),
    .rtx1_ready(res_ready[3]),
    .rtx1_data(res_data[3]),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // Bench state
  spray_model model;
  spray_traffic traffic;
  spray_random random;
  string test_name = "";
  int seed = 1;
  longint cycle = 0;
  longint max_cycles = 200000;
  longint seq = 0;
  longint last_accept = 0;

  bit [127:0] queue_data[REQUEST_PORTS][$];
  longint queue_at[REQUEST_PORTS][$];
  bit [127:0] ordered_data[$];
  longint ordered_at[$];
  bit [127:0] current_data[REQUEST_PORTS];
  bit current_generated[REQUEST_PORTS];
  bit traffic_on = 0;
  bit accepting = 1;

  // Result readiness
  int ready_per_mille = 1000;
  bit [RESULT_PORTS-1:0] results_blocked = '0;
  longint stall_until[RESULT_PORTS];
  int stall_per_mille = 0;
  bit was_held[RESULT_PORTS];
  bit [63:0] held_data[RESULT_PORTS];

  // Highest cum_psn taken per flow, to hold the bench to usage rule 2
  bit [23:0] highest_cum[FLOWS];

  // Completion of events, for the selection lookback
  longint tx_waiting[2][FLOWS][$];
  longint recent_seq[FLOWS][2];
  longint done_seq[SLICES];

  // Decisions seen, by flow and PSN
  int decision_path[longint];
  bit [63:0] decision_data[longint];
  int decision_count[longint];
  longint accept_cycle[longint];
  longint last_result[RESULT_PORTS];
  int latency_max = 0;
  int latency_min = 1000;
  bit measure_latency = 0;

  // LFSR steps: the cycle of step 0, each slice's last update stage, the last cycle with a result
  // port held or generated traffic
  longint lfsr_zero = 0;
  longint slice_update[SLICES];
  longint last_hold = 0;

  // Slices of the results on one port, while a column case watches it
  int watch_port = -1;
  int column_order[$];

  // Resets seen last, for the register access bounds
  realtime last_core_reset = 0;
  realtime last_register_reset = 0;

  // Transfer counts since the last core reset or clear
  longint counts[COUNTERS];

  // Configuration seen by requests
  settings_t cfg_now;
  settings_t cfg_next;
  bit cfg_pending = 0;
  bit [31:0] reg_shadow[bit [15:0]];

  // Reset tracking
  int reset_edges = 0;
  bit waiting_init = 1;
  int init_edges = 0;
  longint ready_cycle = 0;
  bit outputs_checked = 0;
  int reg_reset_edges = 0;
  bit reg_idle_checked = 0;
  bit reg_ack_before = 0;
  bit reg_req_before = 0;

  // Tracing: +trace_flow=N prints one flow's requests and results, +trace_registers the accesses
  int trace_flow = -1;
  bit trace_registers = 0;

  // Workload measurement
  bit measuring = 0;
  longint measure_events = 0;
  longint measure_cycles = 0;

  function automatic longint key(int flow, longint psn);
    return (longint'(flow) << 24) | (psn & 64'hFF_FFFF);
  endfunction

  function automatic void fail(string what);
    model.fail($sformatf("%s (cycle %0d)", what, cycle));
  endfunction

  // Core reset seen: the design drops everything
  function automatic void core_reset_seen();
    model.reset(reset_settings());
    traffic.reset();
    traffic_on = 0;
    for (int f = 0; f < FLOWS; f++) begin
      tx_waiting[0][f].delete();
      tx_waiting[1][f].delete();
      recent_seq[f] = '{-1, -1};
      highest_cum[f] = '0;
    end
    for (int s = 0; s < SLICES; s++) done_seq[s] = -1;
    for (int c = 0; c < COUNTERS; c++) counts[c] = 0;
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      queue_data[i].delete();
      queue_at[i].delete();
    end
    ordered_data.delete();
    ordered_at.delete();
    cfg_now = reset_settings();
    cfg_pending = 0;
    reg_shadow[ADDR_WEIGHT] = RESET_WEIGHT;
    reg_shadow[ADDR_WEIGHT_STEP] = RESET_WEIGHT_STEP;
    reg_shadow[ADDR_RTT] = RESET_RTT;
    reg_shadow[ADDR_RATE] = RESET_RATE;
    reg_shadow[ADDR_REORDER] = RESET_REORDER;
    reg_shadow[ADDR_ENTROPY] = RESET_ENTROPY;
  endfunction

  function automatic void result_seen(int r, bit [63:0] data);
    int flow = int'(data[9:0]);
    last_result[r] = cycle;
    if (flow == trace_flow)
      $display("trace %0d: %s%0d psn %0d path %0d %s", cycle, r < 2 ? "dec" : "rtx", r % 2, data[33:10],
               data[37:34], r < 2 ? $sformatf("entropy %h rate %0d congested %0d", data[53:38], data[61:54], data[63])
                                  : $sformatf("reason %0d", data[39:38]));
    if (r < 2) begin
      decision_word_t word = data;
      longint k = key(flow, longint'(word.psn));
      counts[4 + r]++;
      if (word.congested) counts[8]++;
      if (r == watch_port) column_order.push_back(flow % SLICES);
      if (tx_waiting[r][flow].size() > 0) begin
        longint done = tx_waiting[r][flow].pop_front();
        if (done > done_seq[flow % SLICES]) done_seq[flow % SLICES] = done;
      end
      decision_path[k] = int'(word.path);
      decision_data[k] = data;
      decision_count[k] = decision_count.exists(k) ? decision_count[k] + 1 : 1;
      if (measure_latency && accept_cycle.exists(k)) begin
        int latency = int'(cycle - accept_cycle[k] - 1);
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        accept_cycle.delete(k);
      end
      traffic.on_decision(r, data);
      model.observe_decision(r, data, cycle);
    end else begin
      counts[6 + r - 2]++;
      if (r == watch_port) column_order.push_back(int'(data[9:0]) % SLICES);
      traffic.on_retransmit(data);
      model.observe_retransmit(r - 2, data, cycle);
    end
  endfunction

  function automatic void request_accepted(int i, bit [127:0] data, bit generated);
    spray_event e = new();
    int flow = int'(data[9:0]);
    int slice = flow % SLICES;
    e.is_ack = i < 2;
    e.port = i % 2;
    e.flow = flow;
    e.seq = ++seq;
    e.cycle = cycle;
    e.lookback = 0;
    if (recent_seq[flow][0] > done_seq[slice]) e.lookback++;
    if (recent_seq[flow][1] > done_seq[slice]) e.lookback++;
    recent_seq[flow][1] = recent_seq[flow][0];
    recent_seq[flow][0] = e.seq;
    e.cfg = cfg_now;
    if (cfg_pending) e.other_bases.push_back(cfg_next.entropy_base);

    // Update stage six cycles on, one event a cycle in each slice
    if (slice_update[slice] >= cycle + 6) slice_update[slice]++;
    else slice_update[slice] = cycle + 6;
    if (cycle - last_hold > QUIET_FOR_LFSR) e.lfsr_step = slice_update[slice] - lfsr_zero;

    counts[i]++;
    last_accept = cycle;
    if (measuring) measure_events++;
    if (e.is_ack) begin
      ack_word_t word = data;
      e.psn = word.psn;
      e.cum_psn = word.cum_psn;
      e.path = int'(word.path);
      e.send_ts = word.send_ts;
      e.ack_ts = word.ack_ts;
      e.ecn = word.ecn;
      e.trimmed = word.trimmed;
      if ((word.cum_psn - highest_cum[flow]) < 24'h80_0000) highest_cum[flow] = word.cum_psn;
      if (generated) traffic.ack_accepted(data);
    end else begin
      txreq_word_t word = data[63:0];
      e.psn = word.psn;
      e.retx = word.retx;
      e.avoid_path = int'(word.avoid_path);
      e.open = word.open;
      if (word.open) highest_cum[flow] = word.psn;
      else if (!word.retx && (word.psn - highest_cum[flow]) >= 24'd256 &&
               (word.psn - highest_cum[flow]) < 24'h80_0000)
        fail($sformatf("bench broke usage rule 2: %s above the highest cum_psn %0d", e.describe(),
                       highest_cum[flow]));
      tx_waiting[e.port][flow].push_back(e.seq);
      if (measure_latency) accept_cycle[key(flow, longint'(word.psn))] = cycle;
      if (generated) traffic.tx_accepted(e.port, data[63:0]);
    end
    if (flow == trace_flow) $display("trace %0d: %s", cycle, e.describe());
    model.accept(e);
  endfunction

  // Clock edge: results, then requests, then what is driven next
  always @(posedge clk) begin : edge_step
    bit ready_now;
    bit hold;
    bit ready_hold;
    bit count_transfers;
    cycle = cycle + 1;
    if (measuring) measure_cycles++;

    if (rst_n !== 1'b1) begin
      last_core_reset = $realtime;
      reset_edges++;
      if (reset_edges == 1) begin
        core_reset_seen();
        // The traffic of the written-off flows leaves the ports too
        for (int i = 0; i < REQUEST_PORTS; i++)
          if (current_generated[i]) begin
            req_valid[i] <= 1'b0;
            current_generated[i] = 0;
          end
      end
      waiting_init = 1;
      init_edges = 0;
    end else begin
      if (reset_edges > 0) reset_edges = 0;
      if (waiting_init) init_edges++;
    end
    if (reset_edges > RESET_ACT_EDGES) outputs_checked = 1;
    hold = reset_edges > RESET_ACT_EDGES || (outputs_checked && reset_edges == 0 && waiting_init);
    ready_hold = reset_edges > RESET_ACT_EDGES;
    count_transfers = reset_edges == 0 && !waiting_init;

    // Result ports
    for (int r = 0; r < RESULT_PORTS; r++) begin
      bit valid;
      valid = res_valid[r] === 1'b1;
      if (outputs_checked) begin
        if ($isunknown(res_valid[r])) fail($sformatf("result port %0d valid unknown", r));
        if (hold && valid) fail($sformatf("result port %0d valid during reset or initialisation", r));
        if (count_transfers && was_held[r] && (!valid || res_data[r] !== held_data[r]))
          fail($sformatf("result port %0d dropped or changed a word before it was taken", r));
        if (valid && $isunknown(res_data[r])) fail($sformatf("result port %0d data unknown", r));
      end
      if (valid && res_ready[r] && count_transfers) result_seen(r, res_data[r]);
      was_held[r] = valid && !res_ready[r];
      held_data[r] = res_data[r];
    end

    // Request ports
    ready_now = req_ready[0] === 1'b1;
    if (outputs_checked) begin
      if ($isunknown(req_ready)) fail("request ready unknown");
      else if (req_ready != {REQUEST_PORTS{req_ready[0]}})
        fail($sformatf("request ready differs between ports: %b", req_ready));
      if (ready_hold && ready_now) fail("request port ready during reset");
    end
    if (waiting_init && ready_now && reset_edges == 0 && outputs_checked) begin
      if (init_edges < INIT_MIN_CYCLES || init_edges > INIT_MAX_CYCLES)
        fail($sformatf("ready rose %0d cycles after the core reset ended", init_edges));
      waiting_init = 0;
      ready_cycle = cycle;
      lfsr_zero = cycle - LFSR_READY_STEP;
      for (int s = 0; s < SLICES; s++) slice_update[s] = 0;
      count_transfers = 1;
    end
    if (cfg_pending && reg_ack === 1'b1) begin
      cfg_now = cfg_next;
      cfg_pending = 0;
    end
    for (int i = 0; i < REQUEST_PORTS; i++)
      if (req_valid[i] && ready_now) begin
        if (count_transfers) request_accepted(i, current_data[i], current_generated[i]);
        req_valid[i] <= 1'b0;
      end

    // Next requests
    if (traffic_on) traffic.tick(cycle);
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      if (req_valid[i] && !ready_now) continue;
      if (queue_data[i].size() > 0 && queue_at[i][0] <= cycle) begin
        current_data[i] = queue_data[i].pop_front();
        void'(queue_at[i].pop_front());
        current_generated[i] = 0;
        req_valid[i] <= 1'b1;
        req_data[i] <= current_data[i];
      end else if (i >= 2 && queue_data[i].size() == 0 && ordered_data.size() > 0 &&
                   ordered_at[0] <= cycle && !(i == 2 && req_valid[3] && !ready_now)) begin
        // In order across both ports: txreq0 never takes one while txreq1 holds an older one
        current_data[i] = ordered_data.pop_front();
        void'(ordered_at.pop_front());
        current_generated[i] = 0;
        req_valid[i] <= 1'b1;
        req_data[i] <= current_data[i];
      end else if (traffic_on && accepting) begin
        bit [127:0] word;
        bit [63:0] tx;
        bit made;
        word = '0;
        tx = '0;
        if (i < 2) made = traffic.make_ack(word);
        else begin
          made = traffic.make_tx(i - 2, tx);
          word = {64'd0, tx};
        end
        if (made) begin
          current_data[i] = word;
          current_generated[i] = 1;
          req_valid[i] <= 1'b1;
          req_data[i] <= word;
        end
      end
    end

    // Result readiness for the next cycle
    for (int r = 0; r < RESULT_PORTS; r++) begin
      bit ready;
      ready = !results_blocked[r];
      if (stall_per_mille > 0 && stall_until[r] < cycle && random.chance(stall_per_mille))
        stall_until[r] = cycle + random.between(10, 200);
      if (stall_until[r] >= cycle) ready = 0;
      if (ready_per_mille < 1000 && !random.chance(ready_per_mille)) ready = 0;
      if (!ready || traffic_on) last_hold = cycle;
      res_ready[r] <= ready;
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      conclude();
    end
  end

  // Register port checks
  always @(posedge reg_clk) begin : register_edge
    if (reg_rst_n !== 1'b1) begin
      last_register_reset = $realtime;
      reg_reset_edges++;
      if (reg_reset_edges > RESET_ACT_EDGES) begin
        reg_idle_checked = 1;
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
          fail($sformatf("register port not idle in its reset: ack %b rdata %h", reg_ack, reg_rdata));
      end
    end else begin
      if (reg_reset_edges > 0 && reg_idle_checked && reg_ack === 1'b1 && !reg_req_before)
        fail("reg_ack rose after the register reset without a request");
      if (reg_reset_edges == 0 && reg_idle_checked) begin
        if ($isunknown(reg_ack)) fail("reg_ack unknown");
        if (reg_ack === 1'b1 && !reg_ack_before && !reg_req_before)
          fail("reg_ack rose without a request");
        if (reg_ack === 1'b0 && reg_ack_before && reg_req_before)
          fail("reg_ack fell while the request was still high");
      end
      reg_reset_edges = 0;
    end
    reg_ack_before = reg_ack === 1'b1;
    reg_req_before = reg_req;
  end

  // Stimulus helpers
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic put(int port, bit [127:0] word, longint at = 0);
    queue_data[port].push_back(word);
    queue_at[port].push_back(at);
  endtask

  function automatic bit [127:0] tx_word(int flow, longint psn, bit retx = 0, int avoid_path = 15,
                                         bit open = 0);
    txreq_word_t word = '0;
    word.flow = flow[9:0];
    word.psn = psn[23:0];
    word.retx = retx;
    word.avoid_path = retx ? avoid_path[3:0] : 4'hF;
    word.open = open;
    return {64'd0, word};
  endfunction

  function automatic bit [127:0] ack_word(int flow, longint psn, longint cum_psn, int path,
                                          int rtt = 20, bit ecn = 0, bit trimmed = 0);
    ack_word_t word = '0;
    bit [31:0] send = random.next();
    word.flow = flow[9:0];
    word.psn = psn[23:0];
    word.cum_psn = cum_psn[23:0];
    word.path = path[3:0];
    word.send_ts = send;
    word.ack_ts = send + (32'(rtt) << cfg_now.rtt_shift);
    word.ecn = ecn;
    word.trimmed = trimmed;
    return word;
  endfunction

  // A port of -1 takes whichever transmit port keeps the order of requests
  task automatic send_tx(int port, int flow, longint psn, bit retx = 0, int avoid_path = 15,
                         bit open = 0, longint at = 0);
    if (port < 0) begin
      ordered_data.push_back(tx_word(flow, psn, retx, avoid_path, open));
      ordered_at.push_back(at);
    end else begin
      put(2 + port, tx_word(flow, psn, retx, avoid_path, open), at);
    end
  endtask

  task automatic send_ack(int port, int flow, longint psn, longint cum_psn, int path,
                          int rtt = 20, bit ecn = 0, bit trimmed = 0, longint at = 0);
    put(port, ack_word(flow, psn, cum_psn, path, rtt, ecn, trimmed), at);
  endtask

  function automatic bit ports_empty();
    if (ordered_data.size() > 0) return 0;
    for (int i = 0; i < REQUEST_PORTS; i++)
      if (queue_data[i].size() > 0 || req_valid[i]) return 0;
    return 1;
  endfunction

  // Wait until every request is taken and every result is accounted for
  task automatic settle(int limit = 6000, int quiet = QUIET_CYCLES);
    longint start = cycle;
    forever begin
      tick();
      if (ports_empty() && model.backlog() == 0 && (!traffic_on || traffic.idle()) &&
          cycle - last_accept >= quiet)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("%s: results still owed after %0d cycles", test_name, limit));
        model.report_backlog();
        break;
      end
    end
  endtask

  task automatic drain();
    settle(6000, 0);
  endtask

  function automatic int path_of(int flow, longint psn);
    longint k = key(flow, psn);
    if (!decision_path.exists(k)) begin
      fail($sformatf("no decision for flow %0d psn %0d", flow, psn));
      return 0;
    end
    return decision_path[k];
  endfunction

  // An acknowledgment once the decision of its packet is out, so that acknowledgments follow a
  // stream of transmit requests
  task automatic ack_decided(int port, int flow, longint psn, longint cum, bit trimmed = 0);
    longint start = cycle;
    while (!decision_path.exists(key(flow, psn)) && cycle - start < 2000) tick();
    send_ack(port, flow, psn, cum, path_of(flow, psn), 20, 0, trimmed);
  endtask

  // One transmit request, waiting for its decision
  task automatic tx_and_wait(int port, int flow, longint psn, bit retx = 0, int avoid_path = 15,
                             bit open = 0);
    longint k = key(flow, psn);
    int previous = decision_count.exists(k) ? decision_count[k] : 0;
    longint start = cycle;
    send_tx(port, flow, psn, retx, avoid_path, open);
    forever begin
      tick();
      if (decision_count.exists(k) && decision_count[k] > previous) break;
      if (cycle - start > 400) begin
        fail($sformatf("no decision for flow %0d psn %0d", flow, psn));
        break;
      end
    end
  endtask

  // Register master on reg_clk
  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            input int limit = 400);
    int waited = 0;
    realtime request_time;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    if (write && addr >= ADDR_WEIGHT && addr <= ADDR_ENTROPY) begin
      bit [31:0] value = wdata & register_mask(addr);
      reg_shadow[addr] = value;
      cfg_next = decode_settings(reg_shadow[ADDR_WEIGHT], reg_shadow[ADDR_WEIGHT_STEP],
                                 reg_shadow[ADDR_RTT], reg_shadow[ADDR_RATE],
                                 reg_shadow[ADDR_REORDER], reg_shadow[ADDR_ENTROPY]);
      cfg_pending = 1;
      model.mark_other_base(cfg_next.entropy_base);
    end
    request_time = $realtime;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < limit);
    if (reg_ack !== 1'b1) fail($sformatf("register access to %h not acknowledged", addr));
    else if (waited > REGISTER_ACCESS_EDGES && last_core_reset < request_time - 20.0 &&
             last_register_reset < request_time - 35.0)
      fail($sformatf("register access to %h acknowledged on reg_clk edge %0d after the request, limit %0d",
                     addr, waited, REGISTER_ACCESS_EDGES));
    rdata = reg_rdata;
    if (trace_registers)
      $display("trace %0d: register %s %h data %h, acknowledged on reg_clk edge %0d", cycle,
               write ? "write" : "read", addr, write ? wdata : rdata, waited);
    reg_req <= 1'b0;
    if (write && addr >= ADDR_COUNTERS && addr < ADDR_COUNTERS + 4 * COUNTERS)
      counts[(addr - ADDR_COUNTERS) / 4] = 0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < limit);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stuck high after access to %h", addr));
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read_expect(bit [15:0] addr, bit [31:0] expected, string what = "");
    bit [31:0] value;
    reg_access(1'b0, addr, 32'd0, value);
    if (value !== expected)
      fail($sformatf("register %h%s reads %h, expected %h", addr, what, value, expected));
  endtask

  task automatic check_counters(string when);
    for (int c = 0; c < COUNTERS; c++)
      reg_read_expect(ADDR_COUNTERS + 16'(4 * c), counts[c][31:0], $sformatf(" (counter %0d, %s)", c, when));
  endtask

  // Startup: both resets, then the initialisation
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #63.3;
    reg_rst_n = 1'b1;
    #2.1;
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic wait_ready(int limit = 400);
    longint start = cycle;
    forever begin
      tick();
      if (!waiting_init) break;
      if (cycle - start > limit) begin
        fail("request ports never became ready");
        conclude();
      end
    end
  endtask

  task automatic start_traffic(longint run_seed);
    traffic = new(run_seed);
    traffic.rtt_shift = cfg_now.rtt_shift;
  endtask

  // Runs
  // Receiver view of directed flows: acknowledged PSNs
  bit received[longint];

  function automatic longint cum_of(int flow, longint from);
    while (received.exists(key(flow, from))) from++;
    return from;
  endfunction

  task automatic ack_psn(int port, int flow, longint psn, longint start, int rtt = 20, bit ecn = 0,
                         longint at = 0);
    received[key(flow, psn)] = 1;
    send_ack(port, flow, psn, cum_of(flow, start), path_of(flow, psn), rtt, ecn, 0, at);
  endtask

  task automatic send_run(int flow, longint first, int count);
    for (int j = 0; j < count; j++) send_tx(-1, flow, first + j);
  endtask

  task automatic open_flow(int flow, longint start, int count);
    send_tx(-1, flow, start, 0, 15, 1);
    send_run(flow, start + 1, count - 1);
    settle();
  endtask

  // Latency and each request port alone
  task automatic run_latency();
    int rtx_latency_max = 0;
    max_cycles = 30000;
    tick(20);
    measure_latency = 1;
    for (int f = 0; f < 2 * SLICES; f++) tx_and_wait(f % 2, f, 1000 * f + 4090, 0, 15, 1);
    for (int f = 0; f < 2 * SLICES; f++) tx_and_wait(1 - f % 2, f, 1000 * f + 4091);
    for (int f = 0; f < 2 * SLICES; f++) tx_and_wait(0, f, 1000 * f + 4092);
    for (int f = 0; f < 2 * SLICES; f++) tx_and_wait(1, f, 1000 * f + 4093);
    measure_latency = 0;
    $display("FIGURE tx_latency_max_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("transmit request latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
    if (latency_min != IDLE_LATENCY || latency_max != IDLE_LATENCY)
      fail($sformatf("idle transmit request latency %0d to %0d cycles, expected exactly %0d", latency_min,
                     latency_max, IDLE_LATENCY));

    // Trimmed and clean acknowledgments, one port at a time
    for (int f = 0; f < 2 * SLICES; f++) begin
      longint start = 1000 * f + 4090;
      int port = f % 2;
      longint previous = counts[6 + port];
      longint sent_at;
      send_ack(port, f, start + 3, start, path_of(f, start + 3), 20, 0, 1);
      while (counts[6 + port] == previous && cycle < max_cycles) tick();
      sent_at = last_accept;
      if (int'(last_result[2 + port] - sent_at - 1) > rtx_latency_max)
        rtx_latency_max = int'(last_result[2 + port] - sent_at - 1);
      settle();
      for (int j = 0; j < 3; j++) begin
        ack_psn(1 - port, f, start + j, start);
        settle();
      end
    end
    $display("retransmit request latency %0d cycles", rtx_latency_max);
    settle();
  endtask

  // Same-flow pairs at every spacing, the eight spacings at once in eight slices
  task automatic pair_kind(int group, string kinds);
    int flows[8];
    longint bases[8];
    longint current[8];
    longint next_new[8];
    int next_ack[8];
    int next_hole[8];
    bit reopened[8];
    longint holes[4] = '{3, 5, 9, 10};
    longint start_cycle;

    for (int s = 0; s < 8; s++) begin
      flows[s] = SLICES * (8 + group) + s;
      bases[s] = longint'(group * 8 + s) * 65536 + 4070;
      if (group * 8 + s == 50) bases[s] = 24'hFF_FFEC;
      current[s] = bases[s];
      next_new[s] = bases[s] + 40;
      next_ack[s] = 36;
      next_hole[s] = 0;
      reopened[s] = 0;
    end

    // Forty packets each, all but four acknowledged up to 30
    for (int s = 0; s < 8; s++) begin
      send_tx(-1, flows[s], bases[s], 0, 15, 1);
      send_run(flows[s], bases[s] + 1, 39);
    end
    drain();
    for (int j = 0; j <= 30; j++)
      for (int s = 0; s < 8; s++) begin
        int path;
        if (j == 3 || j == 5 || j == 9 || j == 10) continue;
        path = path_of(flows[s], bases[s] + j);
        ack_psn((j + s) % 2, flows[s], bases[s] + j, bases[s], 20 + 3 * path, j % 11 == 0);
      end
    drain();

    // The pair, spacing s in slice s, cases twelve cycles apart
    start_cycle = cycle + 4;
    for (int s = 0; s < 8; s++) begin
      bit [127:0] words[2];
      int ports[2];
      bit is_tx[2];
      int flow = flows[s];
      for (int j = 0; j < 2; j++) begin
        byte kind = kinds[j];
        is_tx[j] = kind != "A";
        case (kind)
          "T": begin
            words[j] = tx_word(flow, next_new[s]);
            next_new[s]++;
          end
          "R": begin
            longint psn = bases[s] + holes[next_hole[s]];
            words[j] = tx_word(flow, psn, 1, path_of(flow, psn));
            next_hole[s]++;
          end
          "O": begin
            current[s] = current[s] + (reopened[s] ? 300 : 700);
            reopened[s] = 1;
            next_new[s] = current[s] + 1;
            words[j] = tx_word(flow, current[s], 0, 15, 1);
          end
          default: begin
            if (reopened[s] && !(s == 0 && j == 1)) begin
              // The open's path is not out yet, so the acknowledgment names path 0
              received[key(flow, current[s])] = 1;
              words[j] = ack_word(flow, current[s], current[s] + 1, 0, 25);
            end else begin
              longint psn = bases[s] + next_ack[s];
              received[key(flow, psn)] = 1;
              words[j] = ack_word(flow, psn, cum_of(flow, bases[s]), path_of(flow, psn),
                                  30 + 9 * j, j == 0);
              next_ack[s] += 2;
            end
          end
        endcase
      end
      if (s == 0 && is_tx[0] == is_tx[1]) begin
        ports[0] = 0;
        ports[1] = 1;
      end else begin
        ports[0] = s % 2;
        ports[1] = (s / 2) % 2;
      end
      put((is_tx[0] ? 2 : 0) + ports[0], words[0], start_cycle + 12 * s);
      put((is_tx[1] ? 2 : 0) + ports[1], words[1], start_cycle + 12 * s + s);
    end
    settle();

    // Probes: decisions one at a time per flow, then the rest acknowledged
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < 8; s++) begin
        send_tx((s + round) % 2, flows[s], next_new[s]);
        next_new[s]++;
      end
      drain();
    end
    for (int s = 0; s < 8; s++)
      for (longint psn = current[s]; psn < next_new[s]; psn++) begin
        if (received.exists(key(flows[s], psn))) continue;
        if (!reopened[s] && (psn - bases[s] == 9 || psn - bases[s] == 10)) continue;
        ack_psn(int'(psn % 2), flows[s], psn, current[s], 20 + int'(psn % 5));
      end
    settle();
    for (int s = 0; s < 8; s++)
      if (!reopened[s]) begin
        send_tx(0, flows[s], bases[s] + 9, 1, path_of(flows[s], bases[s] + 9));
        send_tx(1, flows[s], bases[s] + 10, 1, path_of(flows[s], bases[s] + 10));
      end
    drain();
    for (int s = 0; s < 8; s++)
      if (!reopened[s]) begin
        ack_psn(0, flows[s], bases[s] + 10, bases[s]);
        ack_psn(1, flows[s], bases[s] + 9, bases[s]);
      end
    settle();
  endtask

  task automatic run_pairs();
    string kinds[$] = '{"TT", "TA", "AT", "AA", "RT", "TR", "RA", "AR", "RR", "OT", "TO", "OA",
                        "AO", "OO"};
    max_cycles = 40000;
    foreach (kinds[n]) pair_kind(n, kinds[n]);
  endtask

  // Loss recovery cases
  task automatic ack_all_but(int flow, longint first, longint last, longint start,
                             longint skip[$], int spacing = 0);
    int port = 0;
    for (longint psn = first; psn <= last; psn++) begin
      bit skipped = 0;
      foreach (skip[j]) if (skip[j] == psn) skipped = 1;
      if (skipped || received.exists(key(flow, psn))) continue;
      ack_psn(port, flow, psn, start, 20, 0, spacing == 0 ? 0 : cycle + 2 + spacing * (psn - first));
      port = 1 - port;
    end
  endtask

  task automatic retransmit(int port, int flow, longint psn);
    tx_and_wait(port, flow, psn, 1, path_of(flow, psn));
  endtask

  task automatic run_recovery();
    longint none[$];
    max_cycles = 60000;

    // Bursts over several holes, both ports and then spaced
    for (int spacing = 0; spacing < 3; spacing++) begin
      int flow = 40 + spacing;
      longint start = 1000 + 4096 * spacing;
      longint lost[$] = '{start + 3, start + 7, start + 8, start + 20, start + 33};
      open_flow(flow, start, 64);
      ack_all_but(flow, start, start + 63, start, lost, spacing);
      drain();
      foreach (lost[j]) retransmit(j % 2, flow, lost[j]);
      foreach (lost[j]) ack_psn(j % 2, flow, lost[j], start);
      drain();
    end

    // cum_psn far past the cursor, then a loss
    begin
      int flow = 43;
      longint start = 3990;
      open_flow(flow, start, 60);
      ack_all_but(flow, start, start + 59, start, '{start + 10});
      drain();
      retransmit(0, flow, start + 10);
      ack_psn(1, flow, start + 10, start);
      drain();
      for (longint first = start + 60; first < start + 420; first += 60) begin
        send_run(flow, first, 60);
        drain();
        if (first + 59 >= start + 370)
          ack_all_but(flow, first, first + 59, start, '{start + 370});
        else
          ack_all_but(flow, first, first + 59, start, none);
        drain();
      end
      retransmit(1, flow, start + 370);
      ack_psn(0, flow, start + 370, start);
      settle();
    end

    // Trimmed packet behind an older loss, without and with a later acknowledgment
    for (int variant = 0; variant < 3; variant++) begin
      int flow = 44 + variant;
      longint start = 2000;
      open_flow(flow, start, 41);
      send_ack(variant % 2, flow, start + 5, start, path_of(flow, start + 5), 20, 0, 1);
      drain();
      if (variant == 1) begin
        retransmit(0, flow, start + 5);
        ack_psn(0, flow, start + 5, start);
        drain();
      end
      if (variant < 2) begin
        ack_all_but(flow, start, start + 40, start, '{start + 3, start + 5});
        drain();
      end
      retransmit(1, flow, start + 3);
      ack_psn(1, flow, start + 3, start);
      drain();
    end

    // A late duplicate below the highest cum_psn, and a retransmission below floor
    begin
      int flow = 47;
      longint start = 300;
      open_flow(flow, start, 100);
      ack_all_but(flow, start, start + 99, start, none);
      drain();
      send_run(flow, start + 100, 201);
      drain();
      ack_all_but(flow, start + 100, start + 265, start, '{start + 266});
      drain();
      send_ack(0, flow, start + 10, start + 11, path_of(flow, start + 10), 20);
      drain();
      ack_all_but(flow, start + 267, start + 300, start, none);
      drain();
      tx_and_wait(1, flow, start + 20, 1, path_of(flow, start + 20));
      send_run(flow, start + 301, 40);
      drain();
      ack_all_but(flow, start + 301, start + 340, start, none);
      drain();
      retransmit(0, flow, start + 266);
      ack_psn(1, flow, start + 266, start);
      drain();
    end

    // A trimmed acknowledgment ahead of packets in flight
    begin
      int flow = 48;
      longint start = 100;
      open_flow(flow, start, 32);
      send_ack(1, flow, start + 31, start, path_of(flow, start + 31), 20, 0, 1);
      drain();
      ack_all_but(flow, start, start + 30, start, none);
      drain();
      retransmit(0, flow, start + 31);
      ack_psn(0, flow, start + 31, start);
      drain();
    end

    // Holes at every bitmap position in every slice, each exposed by one of two back-to-back
    // acknowledgments, so that the second needs the scanner's second hole. The second round's
    // packets go out while the first round is acknowledged.
    begin
      int flows[2][SLICES];
      longint lows[2][SLICES];
      for (int round = 0; round < 2; round++)
        for (int s = 0; s < SLICES; s++) begin
          flows[round][s] = 400 + SLICES * round + s;
          lows[round][s] = 30000 + 4096 * s + 37 * s + round;
        end
      for (int round = 0; round <= 2; round++) begin
        longint at = cycle + 4;
        if (round < 2)
          for (int s = 0; s < SLICES; s++) begin
            send_tx(-1, flows[round][s], lows[round][s] - 1, 0, 15, 1);
            send_run(flows[round][s], lows[round][s], 255);
          end
        // First round: a flow's pairs eight cycles apart; second round: four pairs in a row
        if (round > 0)
          for (int k = 0; k < 64; k++)
            for (int s = 0; s < SLICES; s++)
              for (int port = 0; port < 2; port++) begin
                int flow = flows[round - 1][s];
                longint low = lows[round - 1][s];
                longint psn = low + 4 * k + 2 * port + 1;
                longint slot = round == 1 ? SLICES * k + s : SLICES * 4 * (k / 4) + 4 * s + k % 4;
                if (psn >= low + 255) continue;
                received[key(flow, low - 1)] = 1;
                received[key(flow, psn)] = 1;
                send_ack(port, flow, psn, low, path_of(flow, psn), 20, 0, 0, at + slot);
              end
        drain();
      end
      settle();
    end

    // The window edge: the last PSN allowed, reusing bits of acknowledged packets
    begin
      int flow = 49;
      longint start = 16777000;
      open_flow(flow, start, 256);
      ack_all_but(flow, start, start + 255, start, '{start + 1});
      drain();
      retransmit(0, flow, start + 1);
      ack_psn(0, flow, start + 1, start);
      drain();
      send_run(flow, start + 256, 256);
      drain();
      ack_all_but(flow, start + 256, start + 511, start, '{start + 300});
      drain();
    end
  endtask

  // Paths, RTTs, in-flight counts and rerouting
  task automatic ack_by_path(int flow, longint first, longint last, longint start, int base_rtt,
                             int rise_mask, int rise, bit ecn = 0);
    int port = 0;
    for (longint psn = first; psn <= last; psn++) begin
      int path = path_of(flow, psn);
      if (received.exists(key(flow, psn))) continue;
      ack_psn(port, flow, psn, start, base_rtt + (rise_mask[path] ? rise : 0), ecn);
      port = 1 - port;
    end
  endtask

  task automatic run_paths();
    longint none[$];
    max_cycles = 80000;

    // Two base RTTs under one configuration, one path rising, then most paths, in every slice.
    // A quick srtt lets most paths rise before their weight cuts drain them, and the rate cut
    // shift has every bit off its reset value.
    begin
      int flows[SLICES];
      longint start = 5000;
      set_config(ADDR_RATE, 32'h0805_0180);
      set_config(ADDR_RTT, 32'h0010_0104);
      for (int s = 0; s < SLICES; s++) begin
        flows[s] = 56 * SLICES + s;
        send_tx(-1, flows[s], start, 0, 15, 1);
        send_run(flows[s], start + 1, 31);
      end
      drain();
      for (int s = 0; s < SLICES; s++) ack_by_path(flows[s], start, start + 31, start, s % 2 ? 100 : 10, 0, 0);
      drain();
      for (int s = 0; s < SLICES; s++) send_run(flows[s], start + 32, 48);
      drain();
      for (int s = 0; s < SLICES; s++)
        ack_by_path(flows[s], start + 32, start + 79, start, s % 2 ? 100 : 10, 8'b0000_0100, 30);
      drain();
      for (int s = 0; s < SLICES; s++) send_run(flows[s], start + 80, 48);
      drain();
      for (int s = 0; s < SLICES; s++)
        ack_by_path(flows[s], start + 80, start + 127, start, s % 2 ? 100 : 10, 8'b0011_1011, 30);
      drain();
      for (int j = 0; j < 4; j++) begin
        for (int s = 0; s < SLICES; s++) send_tx(j % 2, flows[s], start + 128 + j);
        drain();
      end
      for (int s = 0; s < SLICES; s++)
        ack_by_path(flows[s], start + 128, start + 131, start, s % 2 ? 100 : 10, 8'b0011_1011, 30, 1);
      drain();
      for (int s = 0; s < SLICES; s++) send_tx(s % 2, flows[s], start + 132);
      drain();
      set_config(ADDR_RATE, RESET_RATE);
      set_config(ADDR_RTT, RESET_RTT);
    end

    // Silent loss, retransmission and its loss again, acknowledgments on no path
    begin
      int flow = 58;
      longint start = 700;
      open_flow(flow, start, 40);
      ack_all_but(flow, start, start + 39, start, '{start + 5});
      drain();
      retransmit(1, flow, start + 5);
      retransmit(0, flow, start + 5);
      tx_and_wait(1, flow, start + 40, 1, 12);
      send_ack(0, flow, start + 40, start + 5, PATHS + 1, 7);
      received[key(flow, start + 40)] = 1;
      ack_psn(1, flow, start + 5, start, 40);
      drain();
      send_run(flow, start + 41, 8);
      drain();
      ack_all_but(flow, start + 41, start + 48, start, none);
      drain();
    end

    inflight_limits(59);
    four_active(62);
    reroute_repeatedly(60);
    reroute_two_behind(SLICES * 63, SLICES * 64);
    old_route(61);
    trimmed_until_reroute(57);
    trimmed_at_floor(63);
    settle();
    $display("FIGURE trimmed_flow_wide_cuts %0d", model.trimmed_flow_wide_cuts);
    if (model.trimmed_flow_wide_cuts == 0)
      fail("no trimmed acknowledgment cut a weight under flow-wide congestion");
    check_counters("after the paths");
  endtask

  task automatic set_config(bit [15:0] addr, bit [31:0] value);
    reg_write_word(addr, value);
    tick(4);
  endtask

  // In-flight counts at 63 and 0: saturation shows in the selection and the drain
  task automatic inflight_limits(int flow);
    longint start = 9000;
    longint psn;
    int favourite;
    set_config(ADDR_WEIGHT_STEP, 32'h0001_0FFF);
    tx_and_wait(0, flow, start, 0, 15, 1);
    favourite = path_of(flow, start);
    ack_psn(0, flow, start, start);
    settle();
    for (psn = start + 1; psn <= start + 70; psn++) tx_and_wait(int'(psn % 2), flow, psn);
    for (longint j = start + 1; j <= start + 70; j++)
      if (path_of(flow, j) != favourite)
        fail($sformatf("flow %0d psn %0d left the favourite path %0d", flow, j, favourite));
    for (int j = 1; j <= 5; j++) ack_psn(j % 2, flow, start + j, start, 20, 1);
    drain();
    for (int j = 0; j < PATHS - 1; j++) begin
      tx_and_wait(j % 2, flow, psn);
      psn++;
    end
    for (int j = 6; j <= 62; j++) ack_psn(j % 2, flow, start + j, start);
    drain();
    tx_and_wait(0, flow, psn);
    psn++;
    ack_psn(1, flow, start + 63, start);
    drain();
    tx_and_wait(1, flow, psn);
    psn++;
    set_config(ADDR_WEIGHT_STEP, 32'h0601_0FFF);
    for (int j = 64; j <= 70; j++) ack_psn(j % 2, flow, start + j, start);
    drain();
    for (int j = 0; j < 4; j++) begin
      tx_and_wait(j % 2, flow, psn);
      psn++;
    end
    set_config(ADDR_WEIGHT_STEP, RESET_WEIGHT_STEP);
  endtask

  // A cut that would leave three active paths stops at the floor
  task automatic four_active(int flow);
    longint start = 18000;
    int first_packet[PATHS];
    int second_packet[PATHS];
    int cut[$];
    set_config(ADDR_WEIGHT, 32'h07D0_0800);
    set_config(ADDR_WEIGHT_STEP, 32'h0001_0FFF);
    for (int p = 0; p < PATHS; p++) begin
      first_packet[p] = -1;
      second_packet[p] = -1;
    end
    open_flow(flow, start, 2 * PATHS + 1);
    for (int j = 1; j <= 2 * PATHS; j++) begin
      int p = path_of(flow, start + j);
      if (first_packet[p] < 0) first_packet[p] = j;
      else if (second_packet[p] < 0) second_packet[p] = j;
    end
    for (int p = 0; p < PATHS && cut.size() < 5; p++)
      if (first_packet[p] >= 0 && second_packet[p] >= 0) cut.push_back(p);
    if (cut.size() < 5) fail($sformatf("flow %0d: packets spread over too few paths", flow));
    foreach (cut[j]) ack_psn(j % 2, flow, start + first_packet[cut[j]], start, 20, 1);
    drain();
    ack_psn(0, flow, start + second_packet[cut[4]], start, 20, 0);
    drain();
    tx_and_wait(1, flow, start + 2 * PATHS + 1);
    tx_and_wait(0, flow, start + 2 * PATHS + 2);
    set_config(ADDR_WEIGHT, RESET_WEIGHT);
    set_config(ADDR_WEIGHT_STEP, RESET_WEIGHT_STEP);
  endtask

  // One flow rerouted again and again: offsets stay distinct
  task automatic reroute_repeatedly(int flow);
    longint start = 12000;
    longint psn = start;
    set_config(ADDR_WEIGHT, 32'h07D0_0800);
    open_flow(flow, start, 1);
    for (int round = 0; round < 16; round++) begin
      for (int j = 0; j < 4; j++) begin
        tx_and_wait(j % 2, flow, psn + 1 + j);
      end
      for (int j = 0; j < 4; j++) ack_psn(j % 2, flow, psn + 1 + j, start, 20, (round + j) % 3 != 0);
      drain();
      psn += 4;
      if (!model.offsets_distinct(flow)) fail($sformatf("flow %0d offsets not distinct", flow));
    end
    set_config(ADDR_WEIGHT, RESET_WEIGHT);
  endtask

  // A reroute that takes its state from the same-flow event two ahead, timed by the LFSR so that
  // its first two candidates are in use and the third is free and differs from the fourth. Another
  // flow's acknowledgment sits between the two. The offset shows on the next decision on the path.
  task automatic reroute_two_behind(int flow, int other);
    longint start = 300;
    longint at;
    int drained;
    int found = 0;
    set_config(ADDR_WEIGHT, 32'h07D0_0800);
    tx_and_wait(0, other, 0, 0, 15, 1);
    tx_and_wait(0, flow, start, 0, 15, 1);
    tx_and_wait(1, flow, start + 1);
    drained = path_of(flow, start + 1);
    settle();
    for (at = cycle + 4; !found; at++) begin
      int state = model.lfsr_state(flow % SLICES, at + 9 - lfsr_zero);
      int taken = 0;
      for (int k = 0; k < 4; k++) begin
        bit used = 0;
        for (int p = 0; p < PATHS; p++) if (model.flows[flow].offset[p] == ((state >> k) & 63)) used = 1;
        if (used) taken[k] = 1;
      end
      if (taken == 4'b0011 && ((state >> 2) & 63) != ((state >> 3) & 63)) found = 1;
    end
    at--;
    received[key(flow, start)] = 1;
    send_ack(0, flow, start, start + 1, path_of(flow, start), 20, 0, 0, at);
    send_ack(1, other, 0, 1, path_of(other, 0), 20, 0, 0, at);
    received[key(flow, start + 1)] = 1;
    send_ack(0, flow, start + 1, start + 2, drained, 20, 1, 0, at + 1);
    settle();
    for (int j = 0; j < 2 * PATHS; j++) begin
      tx_and_wait(j % 2, flow, start + 2 + j);
      if (path_of(flow, start + 2 + j) == drained) break;
    end
    set_config(ADDR_WEIGHT, RESET_WEIGHT);
  endtask

  // Trimmed acknowledgments under flow-wide congestion
  function automatic decision_word_t decision_of(int flow, longint psn);
    longint k = key(flow, psn);
    if (!decision_data.exists(k)) begin
      fail($sformatf("no decision for flow %0d psn %0d", flow, psn));
      return '0;
    end
    return decision_data[k];
  endfunction

  function automatic int count_on(int flow, int path, longint psns[$]);
    int count = 0;
    foreach (psns[j]) if (path_of(flow, psns[j]) == path) count++;
    return count;
  endfunction

  // The oldest packet of the list on the path, taken out of it
  function automatic longint take_on(int flow, int path, ref longint psns[$]);
    foreach (psns[j])
      if (path_of(flow, psns[j]) == path) begin
        longint psn = psns[j];
        psns.delete(j);
        return psn;
      end
    fail($sformatf("flow %0d: no packet left on path %0d", flow, path));
    return psns.size() > 0 ? psns[0] : 0;
  endfunction

  // Trimmed cuts that take a weight below the floor
  function automatic int cuts_to_drain(int weight);
    int cuts = 0;
    for (int w = weight; w >= cfg_now.weight_floor && cuts < 16; w -= w >> cfg_now.weight_cut_shift)
      cuts++;
    return cuts;
  endfunction

  // Six active paths, all but path 0 risen. Back-to-back trimmed acknowledgments cut the last two
  // paths to rise until they drain. The first keeps packets in flight past its drain and is
  // rerouted by a later one. The second drains and is rerouted by the same acknowledgment, which
  // leaves too few risen paths for flow-wide congestion.
  task automatic trimmed_until_reroute(int flow);
    longint start = 21000;
    longint psn = start + 7 * PATHS;
    longint sent[$];
    longint burst[$];
    int rising[$];
    int targets[2] = '{PATHS - 2, PATHS - 1};
    int calm = 0;
    bit [15:0] old_entropy[2];
    bit seen[2] = '{0, 0};
    bit still_wide = PATHS - 3 > PATHS / 2;
    longint at;
    decision_word_t word;
    set_config(ADDR_RTT, 32'h0010_0104);
    open_flow(flow, start, 7 * PATHS);
    for (longint j = start; j < psn; j++) sent.push_back(j);
    for (int p = 1; p < PATHS; p++) rising.push_back(p);
    for (int p = 0; p < PATHS; p++)
      if (count_on(flow, p, sent) < (p == targets[0] ? 6 : p == targets[1] ? 5 : 3)) begin
        fail($sformatf("flow %0d: path %0d took only %0d packets", flow, p, count_on(flow, p, sent)));
        return;
      end
    foreach (targets[t])
      foreach (sent[j])
        if (path_of(flow, sent[j]) == targets[t]) begin
          word = decision_of(flow, sent[j]);
          old_entropy[t] = word.entropy;
          break;
        end

    // Base RTT on path 0, then the rises, the targets last at full weight
    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
    drain();
    foreach (rising[j]) begin
      ack_psn(j % 2, flow, take_on(flow, rising[j], sent), start, 40);
      drain();
    end
    tx_and_wait(0, flow, psn);
    word = decision_of(flow, psn);
    if (!word.congested)
      fail($sformatf("flow %0d psn %0d not congested with %0d paths risen", flow, psn, rising.size()));
    sent.push_back(psn);
    psn++;

    // A mark and clean acknowledgments, which change no weight here. The second target keeps as
    // many packets in flight as it takes cuts to drain.
    ack_psn(1, flow, take_on(flow, rising[0], sent), start, 40, 1);
    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
    while (count_on(flow, targets[1], sent) > cuts_to_drain(model.weight_of(flow, targets[1])))
      ack_psn(1, flow, take_on(flow, targets[1], sent), start, 40);
    drain();

    // Each target's packets in flight trimmed, the first two a cycle, the second one a cycle
    foreach (targets[t]) begin
      burst.delete();
      while (count_on(flow, targets[t], sent) > 0) burst.push_back(take_on(flow, targets[t], sent));
      at = cycle + 4;
      foreach (burst[j])
        send_ack(j % 2, flow, burst[j], cum_of(flow, start), targets[t], 40, 0, 1,
                 t == 0 ? at + j / 2 : at + j);
      settle();
      if (model.weight_of(flow, targets[t]) != cfg_now.weight_init ||
          model.inflight_of(flow, targets[t]) != 0)
        fail($sformatf("flow %0d path %0d not rerouted after %0d trimmed acknowledgments", flow,
                       targets[t], burst.size()));
    end

    // Both rerouted paths chosen with new routes, and the flow no longer congested
    for (int j = 0; j < 2 * PATHS && !(seen[0] && seen[1]); j++) begin
      tx_and_wait(j % 2, flow, psn);
      word = decision_of(flow, psn);
      if (word.congested != still_wide)
        fail($sformatf("flow %0d psn %0d congested %0d after paths %0d and %0d drained", flow, psn,
                       word.congested, targets[0], targets[1]));
      foreach (targets[t])
        if (word.path == targets[t] && !seen[t]) begin
          seen[t] = 1;
          if (word.entropy == old_entropy[t])
            fail($sformatf("flow %0d path %0d kept entropy %h", flow, targets[t], old_entropy[t]));
        end
      sent.push_back(psn);
      psn++;
    end
    if (!(seen[0] && seen[1])) fail($sformatf("flow %0d: a rerouted path was never chosen", flow));

    // Congestion over: a clean acknowledgment raises again and a mark cuts again
    ack_psn(0, flow, take_on(flow, calm, sent), start, 10);
    ack_psn(1, flow, take_on(flow, rising[0], sent), start, 40, 1);
    drain();
    tx_and_wait(0, flow, psn);
    set_config(ADDR_RTT, RESET_RTT);
  endtask

  // Four active paths, all risen, which is flow-wide congestion at PATHS 6 and 7. Each trimmed cut
  // of one path stops at weight_floor, one a cycle, and the path is still chosen.
  task automatic trimmed_at_floor(int flow);
    longint start = 24000;
    longint psn = start + 5 * PATHS;
    longint sent[$];
    longint burst[$];
    int target = 3;
    bit chosen = 0;
    longint at;
    decision_word_t word;
    set_config(ADDR_WEIGHT, 32'h07D0_0800);
    set_config(ADDR_RTT, 32'h0010_0104);
    open_flow(flow, start, 5 * PATHS);
    for (longint j = start; j < psn; j++) sent.push_back(j);
    for (int p = 0; p < PATHS; p++)
      if (count_on(flow, p, sent) < (p == target ? 3 : 2)) begin
        fail($sformatf("flow %0d: path %0d took only %0d packets", flow, p, count_on(flow, p, sent)));
        return;
      end

    // Paths 4 and up marked below the floor with a packet left in flight, so they stay drained
    for (int p = 4; p < PATHS; p++) ack_psn(p % 2, flow, take_on(flow, p, sent), start, 10, 1);
    drain();
    for (int p = 0; p < 4; p++) begin
      ack_psn(p % 2, flow, take_on(flow, p, sent), start, 40);
      drain();
    end

    // The target's packets in flight trimmed, one a cycle
    while (count_on(flow, target, sent) > 0) burst.push_back(take_on(flow, target, sent));
    at = cycle + 4;
    foreach (burst[j]) send_ack(0, flow, burst[j], cum_of(flow, start), target, 40, 0, 1, at + j);
    settle();
    if (model.weight_of(flow, target) != cfg_now.weight_floor)
      fail($sformatf("flow %0d path %0d weight %0d after its trimmed cuts, expected the floor %0d", flow,
                     target, model.weight_of(flow, target), cfg_now.weight_floor));

    // Still chosen. A packet in flight then counts 16, so that path 0 with none out beats the target
    // at the floor with one out, where an uncut weight of 2048 would not.
    set_config(ADDR_WEIGHT_STEP, 32'h0401_0010);
    for (int j = 0; j < 4 && !chosen; j++) begin
      tx_and_wait(j % 2, flow, psn);
      word = decision_of(flow, psn);
      // Four risen paths are flow-wide congestion only while they are more than half of PATHS
      if (word.congested != (4 > PATHS / 2))
        fail($sformatf("flow %0d psn %0d: congested %0d with four of %0d paths risen", flow, psn,
                       word.congested, PATHS));
      sent.push_back(psn);
      psn++;
      chosen = word.path == target;
    end
    if (!chosen) fail($sformatf("flow %0d: path %0d at the floor never chosen", flow, target));
    while (count_on(flow, 0, sent) > 0) ack_psn(1, flow, take_on(flow, 0, sent), start, 40);
    settle();
    if (model.inflight_of(flow, target) == 1 && model.inflight_of(flow, 0) == 0) begin
      tx_and_wait(0, flow, psn);
      if (path_of(flow, psn) != 0)
        fail($sformatf("flow %0d psn %0d took path %0d over path 0 with nothing in flight", flow, psn,
                       path_of(flow, psn)));
    end else begin
      fail($sformatf("flow %0d: %0d in flight on path %0d and %0d on path 0, expected 1 and 0", flow,
                     model.inflight_of(flow, target), target, model.inflight_of(flow, 0)));
    end
    set_config(ADDR_WEIGHT_STEP, RESET_WEIGHT_STEP);
    set_config(ADDR_WEIGHT, RESET_WEIGHT);
    set_config(ADDR_RTT, RESET_RTT);
  endtask

  // Acknowledgments from a path's old route after it drained and was rerouted
  task automatic old_route(int flow);
    longint start = 15000;
    longint on_path[$];
    int target;
    open_flow(flow, start, 48);
    ack_psn(0, flow, start, start);
    drain();
    target = path_of(flow, start + 1);
    for (longint psn = start + 1; psn < start + 48; psn++)
      if (path_of(flow, psn) == target) on_path.push_back(psn);
    for (int j = 0; j < 4 && j < on_path.size(); j++) ack_psn(j % 2, flow, on_path[j], start, 20, 1);
    drain();
    for (int j = 4; j < on_path.size() - 2; j++) begin
      tx_and_wait(j % 2, flow, on_path[j], 1, target);
    end
    for (int j = on_path.size() - 2; j < on_path.size(); j++) ack_psn(0, flow, on_path[j], start, 20, 1);
    drain();
    for (int j = 0; j < 4; j++) tx_and_wait(j % 2, flow, start + 48 + j);
    for (int j = 4; j < on_path.size() - 2; j++) begin
      received[key(flow, on_path[j])] = 1;
      send_ack(j % 2, flow, on_path[j], cum_of(flow, start), target, 45, 1);
    end
    drain();
    for (longint psn = start; psn < start + 52; psn++)
      if (!received.exists(key(flow, psn))) ack_psn(int'(psn % 2), flow, psn, start);
    drain();
    for (int j = 0; j < 4; j++) tx_and_wait(j % 2, flow, start + 52 + j);
  endtask

  // All ports on one slice with the results blocked, then request ports idle
  task automatic run_blocking();
    max_cycles = 40000;
    start_traffic(seed + 100);
    traffic.use_flows(0, FLOWS, 0);
    traffic.flow_list.delete();
    for (int f = 3; f < FLOWS; f += SLICES) traffic.flow_list.push_back(f);
    traffic.round_robin = 1;
    traffic.delay_min = 150;
    traffic.delay_max = 400;
    traffic.loss_per_mille = 30;
    traffic.trim_per_mille = 30;
    traffic_on = 1;
    tick(600);
    results_blocked = '1;
    tick(400);
    if (req_ready[0] === 1'b1) fail("request ports still ready after 400 cycles of blocked results");
    accepting = 0;
    tick(200);
    results_blocked = 4'b0011;
    tick(100);
    results_blocked = '0;
    tick(300);
    accepting = 1;
    tick(300);
    traffic_on = 0;
    settle();

    // Every slice, many trimmed packets, retransmit ports held back longer
    start_traffic(seed + 150);
    traffic.use_flows(0, FLOWS, 0);
    traffic.round_robin = 1;
    traffic.trim_per_mille = 300;
    traffic.loss_per_mille = 0;
    traffic_on = 1;
    tick(400);
    results_blocked = 4'b1100;
    tick(200);
    results_blocked = '1;
    tick(150);
    results_blocked = 4'b0011;
    tick(100);
    results_blocked = '0;
    tick(200);
    traffic_on = 0;
    settle();

    // A bounded burst into one slice, nothing offered while its results wait
    results_blocked = '1;
    for (int j = 0; j < 8; j++) send_tx(j % 2, 5 + SLICES * j, 77, 0, 15, 1);
    tick(60);
    if (!ports_empty()) fail("burst into one slice not taken while results were blocked");
    tick(300);
    results_blocked = '0;
    settle();
    for (int j = 0; j < 8; j++) ack_psn(j % 2, 5 + SLICES * j, 77, 77, 20, 0);
    results_blocked = '1;
    tick(200);
    results_blocked = '0;
    settle();
    column_turns();
  endtask

  // Both slices of column 0 with results waiting for one port, slice 0's sent first and more of
  // them than the buffers behind the column merge hold. Once the port is released, slice 0 may only
  // keep those buffers' worth and one more ahead of slice 1. Decisions, then retransmit requests.
  task automatic column_turns();
    for (int lane = 0; lane < 2; lane++) begin
      int port = 2 * lane;
      int ahead = 0;
      int flows[24];
      foreach (flows[j]) flows[j] = j < 16 ? SLICES * (96 + j) : SLICES * (96 + j - 16) + 1;
      if (lane == 1) begin
        foreach (flows[j]) send_tx(-1, flows[j], 500, 0, 15, 1);
        settle();
      end
      results_blocked = 4'(1 << port);
      foreach (flows[j])
        if (lane == 0) send_tx(0, flows[j], 500, 0, 15, 1);
        else send_ack(0, flows[j], 500, 500, path_of(flows[j], 500), 20, 0, 1);
      tick(120);
      column_order.delete();
      watch_port = port;
      results_blocked = '0;
      settle();
      watch_port = -1;
      while (ahead < column_order.size() && column_order[ahead] == 0) ahead++;
      if (column_order.size() != 24 || ahead > COLUMN_AHEAD_LIMIT)
        fail($sformatf("column 0: %0d of %0d results of slice 0 left port %0d before the first of slice 1, at most %0d allowed",
                       ahead, column_order.size(), port, COLUMN_AHEAD_LIMIT));
    end
  endtask

  // Registers
  task automatic clean_traffic(longint run_seed, int first, int count);
    start_traffic(run_seed);
    traffic.use_flows(first, count, 16);
    traffic.loss_per_mille = 0;
    traffic.trim_per_mille = 20;
    traffic.ecn_per_mille = 0;
    traffic.hot_route_per_mille = 0;
    traffic.episode_per_mille = 0;
    traffic.duplicate_per_mille = 0;
    traffic.timer_cycles = 0;
    traffic_on = 1;
  endtask

  task automatic run_registers();
    bit [15:0] config_addresses[6] = '{ADDR_WEIGHT, ADDR_WEIGHT_STEP, ADDR_RTT, ADDR_RATE,
                                       ADDR_REORDER, ADDR_ENTROPY};
    bit [15:0] unmapped[$] = '{16'h0008, 16'h0030, 16'h0064, 16'h0110, 16'h8024, 16'h0012};
    max_cycles = 40000;
    random = new(seed + 3);
    check_counters("after reset");

    // Read-only checks and entropy writes while traffic runs
    clean_traffic(seed + 200, 0, FLOWS);
    reg_read_expect(ADDR_ID, ID_VALUE);
    reg_read_expect(ADDR_STATUS, 32'd1);
    foreach (config_addresses[j])
      reg_read_expect(config_addresses[j], register_reset(config_addresses[j]));
    reg_write_word(ADDR_ID, 32'h1234_5678);
    reg_read_expect(ADDR_ID, ID_VALUE, " after a write");
    reg_write_word(ADDR_STATUS, 32'h0);
    reg_read_expect(ADDR_STATUS, 32'd1, " after a write");
    foreach (unmapped[j]) begin
      reg_write_word(unmapped[j], 32'hFFFF_FFFF);
      reg_read_expect(unmapped[j], 32'h0);
    end
    for (int j = 0; j < 4; j++) reg_write_word(ADDR_ENTROPY, random.next());
    traffic_on = 0;
    settle();
    foreach (config_addresses[j])
      if (config_addresses[j] != ADDR_ENTROPY)
        reg_read_expect(config_addresses[j], register_reset(config_addresses[j]), " after unmapped writes");

    // Counters, then each cleared
    check_counters("after traffic");
    for (int c = 0; c < COUNTERS; c++) reg_write_word(ADDR_COUNTERS + 16'(4 * c), random.next());
    check_counters("after clear");

    // Fields and reserved bits
    foreach (config_addresses[j]) begin
      bit [15:0] addr = config_addresses[j];
      reg_write_word(addr, 32'hFFFF_FFFF);
      reg_read_expect(addr, register_mask(addr), " after all ones");
      reg_write_word(addr, 32'h0);
      reg_read_expect(addr, 32'h0, " after zero");
    end

    // New settings reach the slices
    reg_write_word(ADDR_WEIGHT, 32'h0200_0600);
    reg_write_word(ADDR_WEIGHT_STEP, 32'h0302_0040);
    reg_write_word(ADDR_RTT, 32'h0008_0203);
    reg_write_word(ADDR_RATE, 32'h1001_0A40);
    reg_write_word(ADDR_REORDER, 32'h0000_0008);
    reg_write_word(ADDR_ENTROPY, 32'h0000_5A3C);
    tick(4);
    start_traffic(seed + 300);
    traffic.use_flows(512, 64, 8);
    traffic_on = 1;
    tick(1200);
    traffic_on = 0;
    settle();
    check_counters("after the second traffic phase");
  endtask

  // Resets in mid-traffic and in mid-access
  task automatic random_traffic_phase(longint run_seed, int cycles);
    start_traffic(run_seed);
    traffic.use_flows(int'(run_seed % 512), 256, 16);
    traffic_on = 1;
    tick(cycles);
  endtask

  task automatic core_reset(int low_cycles);
    #0.3;
    rst_n = 1'b0;
    tick(low_cycles);
    #0.41;
    rst_n = 1'b1;
  endtask

  task automatic run_resets();
    bit [31:0] value;
    max_cycles = 150000;
    random = new(seed + 5);

    // Core reset alone in mid-traffic, requests waiting on every port as it ends
    reg_write_word(ADDR_RATE, 32'h0804_0140);
    random_traffic_phase(seed + 400, 800);
    #0.3;
    rst_n = 1'b0;
    tick(30);
    send_tx(0, 5, 100, 0, 15, 1);
    send_tx(1, 6, 0);
    tick(20);
    #0.41;
    rst_n = 1'b1;
    tick(1);
    wait_ready();
    if (counts[2] != 1 || counts[3] != 1 || last_accept != ready_cycle)
      fail("waiting requests not taken in the first ready cycle");
    settle();
    send_ack(0, 6, 0, 1, path_of(6, 0), 20);
    received[key(5, 100)] = 1;
    send_ack(1, 5, 100, 101, path_of(5, 100), 20);
    settle();
    reg_read_expect(ADDR_RATE, RESET_RATE, " after the core reset");
    check_counters("after the core reset");
    tx_and_wait(0, 6, 1);

    // Register reset alone in mid-traffic, an access in its first cycle after
    reg_write_word(ADDR_REORDER, 32'h0000_0010);
    random_traffic_phase(seed + 500, 500);
    @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    reg_read_expect(ADDR_REORDER, 32'h0000_0010, " in the first access after the register reset");
    tick(300);
    traffic_on = 0;
    settle();
    check_counters("after the register reset");

    // Core reset at each step of a read and a write
    for (int step = -1; step < 7; step++)
      for (int write = 0; write < 2; write++) core_reset_in_access(write, step);

    // Register reset at each step of a read and a write
    for (int write = 0; write < 2; write++)
      for (int step = 0; step < 8; step++) register_reset_in_access(write, step);

    // A read waiting on the core reset, with rst_n rising at sixteen phases over two reg_clk cycles
    for (int phase = 0; phase < 16; phase++) read_after_core_reset(phase);
    wait_ready();
    tick(20);
    tx_and_wait(1, 9, 0);
  endtask

  // The read is presented during a short core reset, and rst_n rises 1.25 ns * phase after the
  // second reg_clk edge that follows, so that the core leaves reset at every point of the request.
  task automatic read_after_core_reset(int phase);
    int edges = 0;
    #0.3;
    rst_n = 1'b0;
    tick(6);
    @(posedge reg_clk);
    reg_write <= 1'b0;
    reg_addr <= ADDR_ID;
    reg_req <= 1'b1;
    repeat (2) @(posedge reg_clk);
    #(1.25 * phase + 0.2);
    rst_n = 1'b1;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < 40);
    if (trace_registers) $display("trace %0d: read after a core reset at phase %0d, acknowledged on reg_clk edge %0d",
                                  cycle, phase, edges);
    if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE || edges > REGISTER_RESET_EDGES)
      fail($sformatf("read waiting on the core reset (phase %0d): ack %b data %h on reg_clk edge %0d after rst_n rose, limit %0d",
                     phase, reg_ack, reg_rdata, edges, REGISTER_RESET_EDGES));
    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < 40);
  endtask

  // An access on reg_clk with rst_n falling a given number of reg_clk cycles after the request
  bit strict_reads = 0;

  task automatic core_reset_in_access(bit write, int step);
    bit [31:0] previous = reg_shadow[ADDR_REORDER];
    bit [31:0] written = 32'h0000_0055 + step;
    bit [31:0] value;
    int waited = 0;
    realtime reset_fall;
    realtime reset_rise;
    realtime ack_rise = 0;
    realtime request_rise;
    if (previous == RESET_REORDER) begin
      previous = 32'h0000_0033 + step;
      reg_write_word(ADDR_REORDER, previous);
    end
    tick(10);
    if (step < 0) begin
      #0.3;
      rst_n = 1'b0;
      reset_fall = $realtime;
      repeat (-step) @(posedge reg_clk);
    end
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= ADDR_REORDER;
    reg_wdata <= written;
    reg_req <= 1'b1;
    request_rise = $realtime;
    fork
      begin
        if (step >= 0) begin
          repeat (step) @(posedge reg_clk);
          #3.3;
          rst_n = 1'b0;
          reset_fall = $realtime;
        end
        repeat (40) @(negedge clk);
        #0.41;
        rst_n = 1'b1;
        reset_rise = $realtime;
      end
      begin
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b1 && waited < 400);
        ack_rise = $realtime;
        value = reg_rdata;
        reg_req <= 1'b0;
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_ack !== 1'b0 && waited < 800);
      end
    join
    if (ack_rise == 0 || waited >= 400)
      fail($sformatf("access (write %0d, step %0d) never completed around a core reset", write, step));
    if (step < 0 && ack_rise < reset_rise)
      fail($sformatf("access started in the core reset acknowledged before it ended (write %0d)", write));
    wait_ready();
    if (!write) begin
      if (value !== previous && value !== RESET_REORDER)
        fail($sformatf("read around a core reset (step %0d) returned %h", step, value));
      if (ack_rise < reset_fall && value !== previous)
        fail($sformatf("read acknowledged before the core reset (step %0d) returned %h", step, value));
      if (strict_reads) begin
        $display("read around a core reset, step %0d: %h, old value %h", step, value, previous);
        if (step >= 2 && value !== previous)
          fail($sformatf("read taken by the core before the core reset (step %0d) returned %h", step, value));
      end
    end
    reg_access(1'b0, ADDR_REORDER, 32'd0, value);
    if (write) begin
      if (value !== written && value !== RESET_REORDER)
        fail($sformatf("write around a core reset (step %0d) left %h", step, value));
      if (step < 0 && value !== written)
        fail($sformatf("write started in the core reset was not performed after it (%h)", value));
      if (ack_rise < reset_fall && value !== RESET_REORDER)
        fail($sformatf("write done before the core reset (step %0d) survived it", step));
    end else if (value !== RESET_REORDER) begin
      fail($sformatf("REORDER reads %h after a core reset", value));
    end
    reg_shadow[ADDR_REORDER] = value;
    cfg_now.reorder_threshold = int'(value[7:0]);
    cfg_next = cfg_now;
    if (step == 6) tx_and_wait(write, 16 + write, 5, 0, 15, 1);
  endtask

  task automatic register_reset_in_access(bit write, int step);
    bit [31:0] previous = reg_shadow[ADDR_REORDER];
    bit [31:0] written = 32'h0000_0061 + step;
    bit [31:0] value;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= ADDR_REORDER;
    reg_wdata <= written;
    reg_req <= 1'b1;
    repeat (step) @(posedge reg_clk);
    #2.7;
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    reg_req <= 1'b0;
    repeat (6) @(posedge reg_clk);
    #1.9;
    reg_rst_n = 1'b1;
    reg_access(1'b0, ADDR_REORDER, 32'd0, value);
    if (value !== previous && !(write && value === written))
      fail($sformatf("register reset in an access (write %0d, step %0d) left %h", write, step, value));
    if (step % 4 == 3) reg_read_expect(ADDR_ID, ID_VALUE, " after a register reset in an access");
    reg_shadow[ADDR_REORDER] = value;
    cfg_now.reorder_threshold = int'(value[7:0]);
    cfg_next = cfg_now;
  endtask

  // Protocol model cases
  // Each case runs on a flow of its own and ends with a check of the retransmit requests that it
  // must give: PSN, reason and the PSN of the acknowledgment behind each. The long in-order case
  // runs alongside the others on the second port of each kind, so a case waits only for its flow.
  function automatic bit flow_quiet(int flow, int port);
    if (queue_data[port].size() > 0 || queue_data[2 + port].size() > 0 || req_valid[port] ||
        req_valid[2 + port])
      return 0;
    if (model.pending[flow].size() > 0) return 0;
    for (int p = 0; p < 2; p++)
      if (model.want_rtx[p][flow].size() > 0 || model.seen_rtx[p][flow].size() > 0 ||
          model.seen_dec[p][flow].size() > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_flow(int flow, int port, int quiet = 0);
    longint start = cycle;
    longint calm = 0;
    forever begin
      tick();
      if (flow_quiet(flow, port)) calm++;
      else calm = 0;
      if (calm > quiet) break;
      if (cycle - start > 6000) begin
        fail($sformatf("%s: flow %0d still owes results after 6000 cycles", test_name, flow));
        model.report_backlog();
        break;
      end
    end
  endtask

  task automatic case_end(string name, int flow, int port, longint psns[$], int reasons[$], longint causes[$]);
    bit [63:0] seen[$];
    bit [23:0] cause[$];
    wait_flow(flow, port, QUIET_CYCLES);
    seen = model.rtx_log[flow];
    cause = model.rtx_cause[flow];
    model.rtx_log[flow].delete();
    model.rtx_cause[flow].delete();
    if (seen.size() != psns.size())
      fail($sformatf("case %s: %0d retransmit requests, expected %0d", name, seen.size(), psns.size()));
    foreach (psns[j]) begin
      int found = -1;
      foreach (seen[n])
        if (found < 0 && seen[n][33:10] == psns[j][23:0] && seen[n][39:38] == reasons[j][1:0] &&
            cause[n] == causes[j][23:0])
          found = n;
      if (found < 0) begin
        fail($sformatf("case %s: no retransmit request of %0d (reason %0d) at the acknowledgment of %0d",
                       name, psns[j], reasons[j], causes[j]));
      end else begin
        seen.delete(found);
        cause.delete(found);
      end
    end
  endtask

  // Requests of one flow on one port of each kind
  task automatic tx_run(int port, int flow, longint first, int count, longint at = 0);
    for (int j = 0; j < count; j++) send_tx(port, flow, first + j, 0, 15, 0, at);
  endtask

  task automatic acks_in_order(int port, int flow, longint first, longint last, longint cum,
                               bit cum_follows = 0);
    for (longint psn = first; psn <= last; psn++)
      send_ack(port, flow, psn, cum_follows ? psn + 1 : cum, path_of(flow, psn));
  endtask

  task automatic tx_wait(int port, int flow, longint psn, bit retx = 0, int avoid_path = 15, bit open = 0);
    send_tx(port, flow, psn, retx, avoid_path, open);
    wait_flow(flow, port);
  endtask

  // Packets first to last sent and acknowledged in order, in batches inside the window
  task automatic in_order(int port, int flow, longint first, longint last);
    for (longint batch = first; batch <= last; batch += 200) begin
      longint stop = batch + 199 > last ? last : batch + 199;
      tx_run(port, flow, batch, int'(stop - batch + 1));
      wait_flow(flow, port);
      acks_in_order(port, flow, batch, stop, 0, 1);
      wait_flow(flow, port);
    end
  endtask

  task automatic run_cases();
    max_cycles = 30000;
    fork
      case_seven();
      cases_one_by_one();
    join
  endtask

  // A7: more than half the position range acknowledged in order, then a loss
  task automatic case_seven();
    int flow = 27;
    tx_wait(1, flow, 0, 0, 15, 1);
    send_ack(1, flow, 0, 1, path_of(flow, 0));
    in_order(1, flow, 1, 2100);
    tx_run(1, flow, 2101, 40);
    wait_flow(flow, 1);
    acks_in_order(1, flow, 2102, 2140, 2101);
    case_end("A7", flow, 1, '{2101}, '{REASON_HOLE}, '{2134});
  endtask

  task automatic cases_one_by_one();
    longint none[$];
    int no_reason[$];

    // A1: a stale acknowledgment whose bit stands for a newer packet
    begin
      int flow = 21;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_wait(0, flow, 1);
      send_ack(0, flow, 1, 2, path_of(flow, 1));
      wait_flow(flow, 0);
      tx_run(0, flow, 2, 255);
      wait_flow(flow, 0);
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      acks_in_order(0, flow, 2, 255, 0, 1);
      wait_flow(flow, 0);
      tx_run(0, flow, 257, 33);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 257, 289, 256);
      case_end("A1", flow, 0, '{256}, '{REASON_HOLE}, '{289});
    end

    // A2: the last packet inside the window
    begin
      int flow = 22;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 255);
      wait_flow(flow, 0);
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      wait_flow(flow, 0);
      tx_wait(0, flow, 256);
      send_ack(0, flow, 256, 1, path_of(flow, 256));
      case_end("A2", flow, 0, '{1}, '{REASON_HOLE}, '{256});
    end

    // A3: every packet lost, the timer resends the oldest
    begin
      int flow = 23;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 3);
      wait_flow(flow, 0);
      tick(200);
      tx_wait(0, flow, 0, 1, path_of(flow, 0));
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      case_end("A3", flow, 0, none, no_reason, none);
    end

    // A4: one hole, two acknowledgments past it
    begin
      int flow = 24;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 40);
      wait_flow(flow, 0);
      send_ack(0, flow, 33, 0, path_of(flow, 33));
      wait_flow(flow, 0, QUIET_CYCLES);
      send_ack(0, flow, 32, 0, path_of(flow, 32));
      case_end("A4", flow, 0, '{0}, '{REASON_HOLE}, '{33});
    end

    // A5: a flow opened again, the closed flow's late acknowledgment dropped by the port pipeline
    begin
      int flow = 25;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_wait(0, flow, 1);
      send_ack(0, flow, 1, 2, path_of(flow, 1));
      tx_wait(0, flow, 100, 0, 15, 1);
      tx_run(0, flow, 101, 2);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 100, 102, 0, 1);
      case_end("A5", flow, 0, none, no_reason, none);
    end

    // A6: an acknowledgment below floor, and a late one after the floor has moved
    begin
      int flow = 26;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 3);
      wait_flow(flow, 0);
      send_ack(0, flow, 2, 0, path_of(flow, 2));
      case_end("A6, first part", flow, 0, none, no_reason, none);
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_wait(0, flow, 1);
      send_ack(0, flow, 1, 2, path_of(flow, 1));
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      wait_flow(flow, 0);
      tx_run(0, flow, 2, 256);
      wait_flow(flow, 0);
      send_ack(0, flow, 1, 1, path_of(flow, 1));
      acks_in_order(0, flow, 2, 256, 0, 1);
      wait_flow(flow, 0);
      tx_run(0, flow, 258, 33);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 258, 290, 257);
      case_end("A6", flow, 0, '{257}, '{REASON_HOLE}, '{290});
    end

    // A8: one packet trimmed three times
    begin
      int flow = 28;
      tx_wait(0, flow, 0, 0, 15, 1);
      for (int round = 0; round < 3; round++) begin
        send_ack(0, flow, 0, 0, path_of(flow, 0), 20, 0, 1);
        wait_flow(flow, 0);
        tx_wait(0, flow, 0, 1, path_of(flow, 0));
      end
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      case_end("A8", flow, 0, '{0, 0, 0}, '{REASON_TRIMMED, REASON_TRIMMED, REASON_TRIMMED}, '{0, 0, 0});
    end

    // A9: a retransmission lost again, recovered by the timer
    begin
      int flow = 29;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 40);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 1, 40, 0);
      wait_flow(flow, 0);
      tx_wait(0, flow, 0, 1, path_of(flow, 0));
      tick(200);
      tx_wait(0, flow, 0, 1, path_of(flow, 0));
      send_ack(0, flow, 0, 41, path_of(flow, 0));
      case_end("A9", flow, 0, '{0}, '{REASON_HOLE}, '{33});
    end

    // P1: a transmit request 1 to 6 cycles behind a clean acknowledgment
    for (int k = 1; k <= 6; k++) begin
      int flow = 37 + 8 * k;
      longint at;
      tx_wait(0, flow, 0, 0, 15, 1);
      at = cycle + 4;
      send_ack(0, flow, 0, 1, path_of(flow, 0), 20, 0, 0, at);
      send_tx(0, flow, 1, 0, 15, 0, at + k);
      wait_flow(flow, 0);
      if (model.rate_of(flow) != 8'h81)
        fail($sformatf("case P1, spacing %0d: rate %0d, expected %0d", k, model.rate_of(flow), 8'h81));
      case_end("P1", flow, 0, none, no_reason, none);
    end

    // P2: three transmit requests back to back avoid each other's paths
    begin
      int flow = 37;
      longint at = cycle + 4;
      for (int psn = 0; psn < 3; psn++) send_tx(0, flow, psn, 0, 15, psn == 0, at + psn);
      wait_flow(flow, 0);
      if (path_of(flow, 0) == path_of(flow, 1) || path_of(flow, 0) == path_of(flow, 2) ||
          path_of(flow, 1) == path_of(flow, 2))
        fail($sformatf("case P2: paths %0d, %0d and %0d are not distinct", path_of(flow, 0),
                       path_of(flow, 1), path_of(flow, 2)));
      case_end("P2", flow, 0, none, no_reason, none);
    end

    // P3 and P7: an acknowledgment two and one events behind a reopen below the old cursor
    for (int variant = 0; variant < 2; variant++) begin
      int flow = variant == 0 ? 5 : 21;
      longint at;
      tx_wait(0, flow, 0, 0, 15, 1);
      send_ack(0, flow, 0, 1, path_of(flow, 0));
      in_order(0, flow, 1, 300);
      if (variant == 0) tx_wait(0, flow + 8, 0, 0, 15, 1);
      at = cycle + 4;
      send_tx(0, flow, 200, 0, 15, 1, at);
      if (variant == 0) send_tx(0, flow + 8, 1, 0, 15, 0, at + 1);
      // The open's path is not out yet, so the acknowledgment names path 0
      send_ack(0, flow, 200, 201, 0, 20, 0, 0, at + 2 - variant);
      wait_flow(flow, 0);
      tx_run(0, flow, 201, 60);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 211, 260, 210);
      case_end(variant == 0 ? "P3" : "P7", flow, 0, '{210}, '{REASON_HOLE}, '{243});
    end

    // P4 to P6: acknowledgments back to back over one hole
    for (int variant = 0; variant < 3; variant++) begin
      int flow = 30 + 8 * variant;
      longint at;
      tx_wait(0, flow, 0, 0, 15, 1);
      tx_run(0, flow, 1, 40);
      wait_flow(flow, 0);
      acks_in_order(0, flow, 1, 32, 0);
      wait_flow(flow, 0, QUIET_CYCLES);
      at = cycle + 4;
      case (variant)
        0: begin
          send_ack(0, flow, 33, 0, path_of(flow, 33), 20, 0, 0, at);
          send_ack(0, flow, 34, 0, path_of(flow, 34), 20, 0, 0, at + 1);
          case_end("P4", flow, 0, '{0}, '{REASON_HOLE}, '{33});
        end
        1: begin
          send_ack(0, flow, 0, 0, path_of(flow, 0), 20, 0, 1, at);
          send_ack(0, flow, 33, 0, path_of(flow, 33), 20, 0, 0, at + 1);
          case_end("P5", flow, 0, '{0, 0}, '{REASON_TRIMMED, REASON_HOLE}, '{0, 33});
        end
        default: begin
          send_ack(0, flow, 33, 0, path_of(flow, 33), 20, 0, 0, at);
          send_ack(0, flow, 34, 0, path_of(flow, 34), 20, 0, 1, at + 1);
          send_ack(0, flow, 35, 0, path_of(flow, 35), 20, 0, 0, at + 2);
          case_end("P6", flow, 0, '{0, 34}, '{REASON_HOLE, REASON_TRIMMED}, '{33, 34});
        end
      endcase
    end
  endtask
  // Every flow in turn
  // Opens of all flows, which in each slice take the paths in turn, then in every flow a trimmed
  // acknowledgment and a clean one that must leave the open packet unrequested. The PSNs start at
  // position 0, so floor and limit bits held at 1 in any row show as a lost or an extra request.
  task automatic run_flows();
    max_cycles = 40000;
    for (int f = 0; f < FLOWS; f++) send_tx(-1, f, 4096 * f, 0, 15, 1);
    drain();
    for (int f = 0; f < FLOWS; f++) send_run(f, 4096 * f + 1, 2);
    for (int f = 0; f < FLOWS; f++) begin
      ack_decided(0, f, 4096 * f + 1, 4096 * f, 1);
      ack_decided(1, f, 4096 * f + 2, 4096 * f);
    end
    drain();

    bypass_boundaries();
    wrapped_scans('{3, 9, 69, 98, 116, 197}, '{4, 10, 70, 104, 117, 203}, 8, 75);
    wrapped_scans('{220, 234}, '{221, 235}, 12, 81);
    weight_step_high();
  endtask

  // Acknowledgments that decide something at a boundary, right behind another event of their flow,
  // two behind it and further back, in every slice. The next event of the flow shows the outcome.
  // In the first kind three paths have risen and the acknowledged path rises too, which makes the
  // congestion flow-wide. In the other two, under a reorder threshold of 8, cum_psn raises the floor
  // to 10 or 2 while the reorder point lands 6 above or 4 below the old limit, with a hole between.
  task automatic bypass_boundaries();
    int base = 700;
    longint at;
    set_config(ADDR_REORDER, 8);
    for (int kind = 0; kind < 3; kind++) begin
      int flows[3][SLICES];
      int others[SLICES];
      longint behind[3][SLICES];
      longint late[3][SLICES];
      longint late_cum[3][SLICES];
      int rtts[3][SLICES];

      // Setup, spacing g in flow base + 3 * kind + g of each slice
      for (int g = 0; g < 3; g++)
        for (int s = 0; s < SLICES; s++) flows[g][s] = SLICES * (base / SLICES + 9 * kind + g) + s;
      for (int s = 0; s < SLICES; s++) begin
        others[s] = SLICES * (base / SLICES + 9 * kind + 3) + s;
        send_tx(-1, others[s], 0, 0, 15, 1);
      end
      for (int psn = 0; psn <= (kind == 0 ? 11 : (kind == 1 ? 30 : 18)); psn++)
        for (int g = 0; g < 3; g++)
          for (int s = 0; s < SLICES; s++) send_tx(-1, flows[g][s], psn, 0, 15, psn == 0);
      drain();
      for (int g = 0; g < 3; g++)
        for (int s = 0; s < SLICES; s++) begin
          int flow = flows[g][s];
          if (kind == 0) begin
            int packet[PATHS];
            int order[5] = '{4, 0, 1, 3, 5};
            foreach (packet[p]) packet[p] = -1;
            for (int psn = 11; psn >= 0; psn--) packet[path_of(flow, psn)] = psn;
            foreach (packet[p])
              if (packet[p] < 0) fail($sformatf("flow %0d: no packet on path %0d", flow, p));
            foreach (order[j])
              if (j < 4) send_ack(j % 2, flow, packet[order[j]], 0, order[j], order[j] == 4 ? 10 : 100);
            behind[g][s] = packet[5];
            late[g][s] = packet[2];
            late_cum[g][s] = 0;
            rtts[g][s] = 100;
          end else begin
            behind[g][s] = kind == 1 ? 24 : 18;
            late[g][s] = kind == 1 ? 30 : 14;
            late_cum[g][s] = kind == 1 ? 10 : 2;
            rtts[g][s] = 20;
          end
        end
      if (kind > 0)
        for (int psn = 1; psn <= (kind == 1 ? 17 : 7); psn++)
          for (int g = 0; g < 3; g++)
            for (int s = 0; s < SLICES; s++) send_ack(s % 2, flows[g][s], psn, 0, path_of(flows[g][s], psn));
      drain();

      // The event ahead, then the boundary event zero, one or two events of another flow behind it
      at = cycle + 4;
      for (int s = 0; s < SLICES; s++)
        for (int g = 0; g < 3; g++) begin
          int flow = flows[g][s];
          longint slot = at + 4 * (3 * s + g);
          bit [127:0] ahead = ack_word(flow, behind[g][s], 0, path_of(flow, behind[g][s]), kind == 0 ? 10 : 20);
          bit [127:0] decisive = ack_word(flow, late[g][s], late_cum[g][s], path_of(flow, late[g][s]), rtts[g][s]);
          bit [127:0] filler = ack_word(others[s], 0, 1, path_of(others[s], 0));
          put(0, ahead, slot);
          if (g == 0) begin
            put(1, decisive, slot);
          end else if (g == 1) begin
            put(1, filler, slot);
            put(0, decisive, slot + 1);
          end else begin
            put(1, filler, slot);
            put(0, filler, slot + 1);
            put(1, decisive, slot + 1);
          end
        end
      drain();
      for (int g = 0; g < 3; g++)
        for (int s = 0; s < SLICES; s++) send_tx(g % 2, flows[g][s], kind == 0 ? 12 : (kind == 1 ? 31 : 19));
      drain();
    end
    set_config(ADDR_REORDER, RESET_REORDER);
  endtask

  // The scan range wraps past bitmap index 255 with no hole above the cursor, so the first two
  // holes come from the search over the low indexes. Two acknowledgments back to back take the
  // first and, through the drop rule, the second. The pairs meet at several levels of the search
  // tree, and each runs in every slice. The floor packet sits at index 254 and is requested first.
  // No hole may lie between a pair wider than the threshold, and the second acknowledgment must stay
  // inside the window, so a pair high in the lower half needs a threshold of its own.
  task automatic wrapped_scans(int firsts[$], int seconds[$], int threshold, int row);
    int port = 0;
    longint at;
    set_config(ADDR_REORDER, threshold);
    for (int offset = 0; offset <= seconds[seconds.size() - 1] + threshold + 3; offset++)
      foreach (firsts[j])
        for (int s = 0; s < SLICES; s++)
          if (offset <= seconds[j] + threshold + 3)
            send_tx(-1, SLICES * (row + j) + s, 1024 * j + 254 + offset, 0, 15, offset == 0);
    for (int offset = 1; offset <= firsts[firsts.size() - 1] + threshold + 2; offset++)
      foreach (firsts[j])
        for (int s = 0; s < SLICES; s++) begin
          int flow = SLICES * (row + j) + s;
          longint psn = 1024 * j + 254 + offset;
          if (offset > firsts[j] + threshold + 2 || offset == firsts[j] + 2 || offset == seconds[j] + 2) continue;
          ack_decided(port, flow, psn, 1024 * j + 254);
          port = 1 - port;
        end
    drain();
    at = cycle + 4;
    foreach (firsts[j])
      for (int s = 0; s < SLICES; s++) begin
        int flow = SLICES * (row + j) + s;
        longint start = 1024 * j + 254;
        longint first_ack = start + 3 + firsts[j] + threshold;
        longint second_ack = start + 3 + seconds[j] + threshold;
        send_ack(0, flow, first_ack, start, path_of(flow, first_ack), 20, 0, 0, at + 2 * j);
        send_ack(1, flow, second_ack, start, path_of(flow, second_ack), 20, 0, 0, at + 2 * j);
      end
    drain();
    set_config(ADDR_REORDER, RESET_REORDER);
  endtask

  // A weight step with its upper bits set, below saturation
  task automatic weight_step_high();
    int flow = 1000;
    int favourite;
    set_config(ADDR_WEIGHT_STEP, 32'h0001_0400);
    tx_and_wait(0, flow, 0, 0, 15, 1);
    favourite = path_of(flow, 0);
    send_ack(0, flow, 0, 1, favourite);
    settle();
    for (int j = 1; j <= 3; j++) begin
      tx_and_wait(j % 2, flow, j);
      if (path_of(flow, j) != favourite)
        fail($sformatf("flow %0d psn %0d left path %0d after its weight step", flow, j, favourite));
    end
    set_config(ADDR_WEIGHT_STEP, RESET_WEIGHT_STEP);
  endtask

  // Sustained traffic over every flow
  task automatic run_workload();
    real rate;
    max_cycles = 40000;
    start_traffic(seed + 600);
    traffic.use_flows(0, FLOWS, 0);
    // Each request takes a flow drawn at random from all flows, so that the slices share the
    // load evenly on average but not cycle by cycle
    traffic.round_robin = 0;
    traffic.loss_per_mille = 0;
    traffic.slow_per_mille = 0;
    traffic.trim_per_mille = 4;
    traffic.ecn_per_mille = 20;
    traffic.duplicate_per_mille = 0;
    traffic.reopen_per_mille = 0;
    traffic.ack_fifo = 1;
    traffic.timer_cycles = 0;
    traffic_on = 1;
    tick(1200);
    measuring = 1;
    tick(4000);
    measuring = 0;
    rate = real'(measure_events) / real'(measure_cycles);
    $display("FIGURE events_per_cycle %0.3f", rate);
    if (rate < EVENTS_PER_CYCLE_MIN)
      fail($sformatf("%0.3f events per cycle, at least %0.1f required", rate, EVENTS_PER_CYCLE_MIN));

    // Four packets a flow in a row, some of them slow, so that acknowledgments meet packets
    // still in flight
    traffic.round_robin = 1;
    traffic.burst = 4;
    traffic.slow_per_mille = 400;
    tick(2200);
    traffic.sends_new = 0;
    tick(200);
    traffic_on = 0;
    settle();
    check_counters("after the workload");
  endtask

`include "cases.sv"

  // Random traffic over all flows with back-pressure
  task automatic run_random();
    max_cycles = 60000;
    random = new(seed * 31 + 7);
    if (seed % 2 == 0) begin
      reg_write_word(ADDR_WEIGHT, {4'd0, 12'(random.between(1100, 1900)), 4'd0, 12'd2048});
      reg_write_word(ADDR_WEIGHT_STEP, {5'd0, 3'(random.below(8)), 5'd0, 3'(random.between(1, 3)), 4'd0,
                                        12'(random.between(1, 200))});
      reg_write_word(ADDR_RTT, {8'd0, 8'(random.between(2, 12)), 5'd0, 3'(random.below(5)), 4'd0,
                                4'(random.below(16))});
      reg_write_word(ADDR_RATE, {8'(random.below(40)), 5'd0, 3'(random.below(5)),
                                 8'(random.below(10)), 8'(random.between(20, 250))});
      reg_write_word(ADDR_REORDER, 32'(random.between(2, 12)));
      reg_write_word(ADDR_ENTROPY, random.next());
      tick(4);
    end else begin
      reg_write_word(ADDR_WEIGHT, 32'h0240_0A00);
      reg_write_word(ADDR_WEIGHT_STEP, 32'h0302_0025);
      reg_write_word(ADDR_RTT, 32'h0004_0102);
      reg_write_word(ADDR_RATE, 32'h1401_0360);
      reg_write_word(ADDR_REORDER, 32'(random.between(0, 6)));
      reg_write_word(ADDR_ENTROPY, 32'h0000_A5C3);
      tick(4);
    end
    start_traffic(seed + 700);
    traffic.use_flows(0, FLOWS, 24);
    traffic.loss_per_mille = 20 + 10 * (seed % 4);
    traffic.trim_per_mille = 15;
    traffic.reopen_per_mille = 2;
    traffic.window = seed % 2 == 1 ? 64 : 256;
    traffic.episode_per_mille = seed % 2 == 1 ? 300 : 100;
    ready_per_mille = 800;
    stall_per_mille = 5;
    traffic_on = 1;
    tick(2500);
    // Narrow to a few flows so that holes and reroutes pile up
    traffic.use_flows(int'(random.below(FLOWS)), 24, 6);
    tick(4500);
    traffic_on = 0;
    ready_per_mille = 1000;
    stall_per_mille = 0;
    settle();
    check_counters("after random traffic");
  endtask

  task automatic finish();
    traffic_on = 0;
    if (model.errors == 0) begin
      settle();
      if (model.backlog() != 0) model.report_backlog();
    end
    conclude();
  endtask

  function automatic void conclude();
    $display("stats: %0d decisions and %0d retransmit requests checked, %0d reroutes, %0d offsets learned, %0d rate cuts, %0d weight cuts (%0d trimmed under flow-wide congestion), %0d holes, %0d trims, %0d stale acks, lookback %0d/%0d/%0d, %0d rotations, %0d offsets predicted, %0d cycles",
             model.decisions_checked, model.retransmits_checked, model.reroutes, model.offsets_learned,
             model.flow_cuts, model.weight_cuts, model.trimmed_flow_wide_cuts, model.holes, model.trims,
             model.stale_acks,
             model.lookback_used[0], model.lookback_used[1], model.lookback_used[2], model.rotations_checked,
             model.offsets_predicted, cycle);
    if (model.errors != 0) begin
      $display("%0d mismatches in %s", model.errors, test_name);
      $display("BENCH FAIL");
      $error("%0d mismatches", model.errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    model = new();
    random = new(1);
    traffic = new(1);
    for (int f = 0; f < FLOWS; f++) begin
      recent_seq[f] = '{-1, -1};
      highest_cum[f] = '0;
    end
    for (int s = 0; s < SLICES; s++) done_seq[s] = -1;
    for (int r = 0; r < RESULT_PORTS; r++) begin
      last_result[r] = 0;
      stall_until[r] = -1;
      was_held[r] = 0;
      held_data[r] = '0;
      current_data[r] = '0;
      current_generated[r] = 0;
    end
    for (int c = 0; c < COUNTERS; c++) counts[c] = 0;
    cfg_now = reset_settings();
    cfg_next = cfg_now;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace_flow=%d", trace_flow)) trace_flow = -1;
    trace_registers = $test$plusargs("trace_registers");
    random = new(seed * 7919 + 17);
    $display("run %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_up();
    case (test_name)
      "latency": run_latency();
      "pairs": run_pairs();
      "recovery": run_recovery();
      "paths": run_paths();
      "blocking": run_blocking();
      "registers": run_registers();
      "resets": run_resets();
      "workload": run_workload();
      "cases": run_cases();
      "flows": run_flows();
      "random": run_random();
      "rows": run_rows();
      "stale_far": run_stale_far();
      "reset_unopened": run_reset_unopened();
      "reset_reads": run_reset_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end
endmodule
