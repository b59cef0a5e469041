`timescale 1ns/1ps
// Traffic on the final netlists after a random scan shift (+shift_cycles=N) or from X (N = 0)
module shift_traffic_tb;
  import spray_pkg::*;
  import spray_model_pkg::*;
  import spray_traffic_pkg::*;

  localparam int CHAINS = 17;
  localparam int REQUEST_PORTS = 4;
  localparam int RESULT_PORTS = 4;
  localparam int READY_LIMIT = 400;
  localparam int ACCESS_LIMIT = 40;
  localparam int RESET_ACT_EDGES = 3;
  localparam int TRAFFIC_CYCLES = 8000;
  localparam int DRAIN_CYCLES = 1500;
  localparam longint MAX_CYCLES = 40000;
  localparam int MAX_SHIFT_CYCLES = 1 << 16;

  // Clocks stay low until the bench drives them
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [REQUEST_PORTS-1:0] req_valid = '0;
  logic [127:0] req_data[REQUEST_PORTS] = '{default: '0};
  wire [REQUEST_PORTS-1:0] req_ready;
  logic [RESULT_PORTS-1:0] res_ready = '0;
  wire [RESULT_PORTS-1:0] res_valid;
  wire [63:0] res_data[RESULT_PORTS];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  int shift_cycles = 0;
  string stimulus_file;
  logic [CHAINS-1:0] stimulus[MAX_SHIFT_CYCLES];
  bit shifted = 0;
  int traffic_seed = 1;
  spray_random random;
  spray_traffic traffic;
  bit running = 0;
  bit traffic_on = 0;
  longint cycle = 0;
  int errors = 0;
  int core_edges = 0;
  int register_edges = 0;

  // Reset sequence (+resets=NAME): the fall of each reset after the clocks start and its length
  string resets = "together";
  realtime started = 0;
  realtime core_fall = 0;
  realtime core_low = 65.4;
  realtime register_fall = 0;
  realtime register_low = 63.3;
  longint acted_cycle = 0;

  bit [127:0] current_data[REQUEST_PORTS];
  bit current_generated[REQUEST_PORTS];
  longint stall_until[RESULT_PORTS];

  // Counts
  longint requests[REQUEST_PORTS];
  longint results[RESULT_PORTS];
  longint slice_decisions[SLICES];
  longint slice_retransmits[SLICES];
  int accesses = 0;

  bit [15:0] settings[6] = '{ADDR_WEIGHT, ADDR_WEIGHT_STEP, ADDR_RTT, ADDR_RATE, ADDR_REORDER, ADDR_ENTROPY};

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $error("%s (cycle %0d)", what, cycle);
  endfunction

  // Requests and results, on every rising edge after the resets fell
  always @(posedge clk) if (running) begin : edge_step
    bit ready_now;
    cycle++;

    // Both resets have acted once the third edge of each clock after its fall has passed. The
    // edges are counted whether a reset fell or not, so that a run without one is judged on the
    // same cycles.
    if ($realtime - started >= core_fall) core_edges++;
    if (acted_cycle == 0 && core_edges > RESET_ACT_EDGES && register_edges >= RESET_ACT_EDGES) begin
      acted_cycle = cycle;
      $display("shift_traffic: both resets acted by cycle %0d", cycle);
    end

    for (int r = 0; r < RESULT_PORTS; r++) begin
      if (acted_cycle != 0 && res_valid[r] === 1'b1 && res_ready[r]) begin
        int slice;
        slice = int'(res_data[r][9:0]) % SLICES;
        results[r]++;
        if ($isunknown(res_data[r])) fail($sformatf("result port %0d data unknown", r));
        if (r < 2) begin
          slice_decisions[slice]++;
          traffic.on_decision(r, res_data[r]);
        end else begin
          slice_retransmits[slice]++;
          traffic.on_retransmit(res_data[r]);
        end
      end
    end

    ready_now = req_ready[0] === 1'b1;
    for (int i = 0; i < REQUEST_PORTS; i++)
      if (req_valid[i] && ready_now) begin
        requests[i]++;
        if (current_generated[i]) begin
          if (i < 2) traffic.ack_accepted(current_data[i]);
          else traffic.tx_accepted(i - 2, current_data[i][63:0]);
        end
        req_valid[i] <= 1'b0;
      end

    if (traffic_on) traffic.tick(cycle);
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      bit [127:0] word;
      bit [63:0] tx;
      bit made;
      if (!traffic_on || (req_valid[i] && !ready_now)) continue;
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

    // Result ports stall now and then while traffic runs
    for (int r = 0; r < RESULT_PORTS; r++) begin
      if (traffic_on && stall_until[r] < cycle && random.chance(4))
        stall_until[r] = cycle + random.between(10, 120);
      res_ready[r] <= stall_until[r] < cycle;
    end

    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run still going after %0d cycles", MAX_CYCLES));
      conclude();
    end
  end

  always @(posedge reg_clk) if (running && $realtime - started >= register_fall) register_edges++;

  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (req_ready[0] !== 1'b1 && waited < READY_LIMIT) begin
      tick();
      waited++;
    end
    if (req_ready[0] !== 1'b1) begin
      fail("request ports never became ready");
      conclude();
    end
  endtask

  task automatic register_access(bit write, bit [15:0] addr, bit [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : '0;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1) fail($sformatf("register access to %h not acknowledged", addr));
    else accesses++;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT);
  endtask

  task automatic write_register(bit [15:0] addr, bit [31:0] value);
    logic [31:0] ignored;
    register_access(1, addr, value, ignored);
  endtask

  task automatic read_register(bit [15:0] addr, bit [31:0] expected, bit check = 1);
    logic [31:0] value;
    register_access(0, addr, '0, value);
    if (check && value !== expected) fail($sformatf("register %h reads %h, %h expected", addr, value, expected));
  endtask

  task automatic conclude();
    $display("shift_traffic: %s, %0d shift cycles, resets %s, %0d cycles after the resets, %0d register accesses",
             shifted ? "after shift" : "from X", shift_cycles, resets, cycle, accesses);
    $display("shift_traffic: requests %0d %0d %0d %0d, results %0d %0d %0d %0d",
             requests[0], requests[1], requests[2], requests[3],
             results[0], results[1], results[2], results[3]);
    $display("shift_traffic: decisions by slice %0d %0d %0d %0d %0d %0d %0d %0d",
             slice_decisions[0], slice_decisions[1], slice_decisions[2], slice_decisions[3],
             slice_decisions[4], slice_decisions[5], slice_decisions[6], slice_decisions[7]);
    $display("shift_traffic: retransmit requests by slice %0d %0d %0d %0d %0d %0d %0d %0d",
             slice_retransmits[0], slice_retransmits[1], slice_retransmits[2], slice_retransmits[3],
             slice_retransmits[4], slice_retransmits[5], slice_retransmits[6], slice_retransmits[7]);
    $display("shift_traffic: %0d errors", errors);
    if (errors == 0) $display("SHIFT TRAFFIC DONE");
    else $display("SHIFT TRAFFIC FAIL");
    $finish;
  endtask

  // Func clocks, from the fall of the resets. reg_clk keeps the bench's phase to clk.
  task automatic start_clocks();
    fork
      forever #0.588 clk = ~clk;
      begin
        #0.371;
        forever #5.0 reg_clk = ~reg_clk;
      end
    join_none
  endtask

  // The bound trace starts again, so that both runs number the same cycles
  task automatic restart_trace();
    dut.u_port_trace.cycle = 0;
    dut.u_port_trace.level_q = 'x;
    dut.u_port_trace.register_q = 'x;
    if (dut.u_port_trace.file != 0) $fwrite(dut.u_port_trace.file, "0 start\n");
  endtask

  initial begin
    void'($value$plusargs("shift_cycles=%d", shift_cycles));
    if (shift_cycles > 0) begin
      if (!$value$plusargs("stimulus=%s", stimulus_file) || shift_cycles > MAX_SHIFT_CYCLES) begin
        fail($sformatf("a shift needs +stimulus and at most %0d cycles", MAX_SHIFT_CYCLES));
        conclude();
      end
      $readmemb(stimulus_file, stimulus, 0, shift_cycles - 1);
    end
    void'($value$plusargs("traffic_seed=%d", traffic_seed));
    void'($value$plusargs("resets=%s", resets));
    case (resets)
      "together": ;
      "core_released_first": begin
        core_low = 63.3;
        register_low = 163.3;
      end
      "register_first": core_fall = 100.0;
      "core_first": register_fall = 300.0;
      default: begin
        fail($sformatf("no reset sequence %s", resets));
        conclude();
      end
    endcase
    shifted = shift_cycles > 0;
    random = new(traffic_seed);
    traffic = new(traffic_seed + 100);
    #10;

    // Shift, both clocks at 10 ns
    scan_en = shifted;
    for (int t = 0; t < shift_cycles; t++) begin
      scan_in = stimulus[t];
      #5 {clk, reg_clk} = 2'b11;
      #5 {clk, reg_clk} = 2'b00;
    end
    #5;
    if (shifted && $isunknown(scan_out)) fail($sformatf("chains not filled after the shift: scan_out %b", scan_out));
    if (!shifted && !$isunknown({req_ready, res_valid, reg_ack}))
      fail("outputs known before any reset, so the run did not start from X");

    // Back to func with the clocks stopped
    scan_en = 1'b0;
    scan_in = '0;
    #5;

    // Both resets, with the func clocks running
    restart_trace();
    running = 1;
    started = $realtime;
    start_clocks();
    fork
      begin
        #(core_fall);
        rst_n = 1'b0;
        #(core_low);
        rst_n = 1'b1;
      end
      begin
        #(register_fall);
        reg_rst_n = 1'b0;
        #(register_low);
        reg_rst_n = 1'b1;
      end
    join
    wait_ready();

    // Configuration, as in the bench's workload run
    read_register(ADDR_ID, ID_VALUE);
    read_register(ADDR_STATUS, 32'd1);
    foreach (settings[j]) read_register(settings[j], register_reset(settings[j]));
    write_register(ADDR_WEIGHT, 32'h0200_0600);
    write_register(ADDR_WEIGHT_STEP, 32'h0302_0040);
    write_register(ADDR_RTT, 32'h0008_0203);
    write_register(ADDR_RATE, 32'h1001_0A40);
    write_register(ADDR_REORDER, 32'h0000_0008);
    write_register(ADDR_ENTROPY, 32'h0000_5A3C);
    read_register(ADDR_WEIGHT, 32'h0200_0600);
    read_register(ADDR_RATE, 32'h1001_0A40);

    // Generated traffic over every flow, then an entropy write in mid-traffic
    traffic.rtt_shift = 3;
    traffic.use_flows(0, FLOWS, 32);
    traffic_on = 1;
    tick(TRAFFIC_CYCLES / 2);
    write_register(ADDR_ENTROPY, 32'h0000_C3A5);
    tick(TRAFFIC_CYCLES / 2);
    traffic_on = 0;
    tick(DRAIN_CYCLES);

    // Counters and status once the ports are idle
    for (int c = 0; c < COUNTERS; c++) read_register(ADDR_COUNTERS + 16'(4 * c), '0, 0);
    read_register(ADDR_STATUS, 32'd1);

    for (int s = 0; s < SLICES; s++) begin
      if (slice_decisions[s] == 0) fail($sformatf("no decision from slice %0d", s));
      if (slice_retransmits[s] == 0) fail($sformatf("no retransmit request from slice %0d", s));
    end
    foreach (results[r]) if (results[r] == 0) fail($sformatf("nothing taken on result port %0d", r));
    conclude();
  end

endmodule
