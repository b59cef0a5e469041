// spray_top on the bench's clocks, with port records and a register master for the fault tests

  import spray_pkg::*;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_WEIGHT = 16'h0010;
  localparam bit [15:0] ADDR_WEIGHT_STEP = 16'h0014;
  localparam bit [15:0] ADDR_RTT = 16'h0018;
  localparam int REQUEST_PORTS = 4;
  localparam int RESULT_PORTS = 4;
  localparam int INIT_LIMIT = 400;
  localparam int DECISION_LIMIT = 400;
  localparam int REGISTER_LIMIT = 100;

  // Clocks and resets. reg_clk runs at the bench's 10 ns on a phase of its own.
  real period_ns = 1.176;
  real reg_phase_ns = 2.917;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_phase_ns);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Design
  logic [REQUEST_PORTS-1:0] req_valid = '0;
  logic [127:0] req_data[REQUEST_PORTS] = '{default: '0};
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

  // Port records of the last clk edge. Tests act on them at the falling edge that follows.
  longint cycle = 0;
  longint ready_edge = -1;
  bit ready_seen = 1'b0;
  bit [REQUEST_PORTS-1:0] taken = '0;
  bit [127:0] taken_data[REQUEST_PORTS];
  bit [RESULT_PORTS-1:0] valid_seen = '0;
  bit [RESULT_PORTS-1:0] result_taken = '0;
  bit [63:0] result_data[RESULT_PORTS];
  bit [63:0] decisions[longint][$];
  longint results_seen = 0;

  function automatic longint key(int flow, longint psn);
    return (longint'(flow) << 24) | (psn & 64'hFF_FFFF);
  endfunction

  always @(posedge clk) begin : edge_record
    cycle = cycle + 1;
    ready_seen = req_ready[0] === 1'b1;
    if (rst_n !== 1'b1) ready_edge = -1;
    else if (ready_edge < 0 && ready_seen) ready_edge = cycle;
    for (int r = 0; r < RESULT_PORTS; r++) begin
      valid_seen[r] = res_valid[r] === 1'b1;
      result_taken[r] = valid_seen[r] && res_ready[r];
      result_data[r] = res_data[r];
      if (result_taken[r]) begin
        results_seen++;
        if (r < 2) decisions[key(int'(res_data[r][9:0]), longint'(res_data[r][33:10]))].push_back(res_data[r]);
      end
    end
    for (int i = 0; i < REQUEST_PORTS; i++) begin
      taken[i] = req_valid[i] && req_ready[i] === 1'b1;
      if (taken[i]) taken_data[i] = req_data[i];
    end
  end

  // Port words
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

  // The RTT sample is rtt at the reset rtt_shift of 4
  function automatic bit [127:0] ack_word(int flow, longint psn, longint cum_psn, int path, bit ecn = 0,
                                          bit trimmed = 0, bit [31:0] send_ts = 32'h1000, int rtt = 20);
    ack_word_t word = '0;
    word.flow = flow[9:0];
    word.psn = psn[23:0];
    word.cum_psn = cum_psn[23:0];
    word.path = path[3:0];
    word.send_ts = send_ts;
    word.ack_ts = send_ts + (32'(rtt) << 4);
    word.ecn = ecn;
    word.trimmed = trimmed;
    return word;
  endfunction

  // Resets and the register port
  task automatic wait_ready();
    longint start = cycle;
    while (ready_edge < 0) begin
      @(negedge clk);
      if (cycle - start > INIT_LIMIT) $fatal(1, "%s: request ports never became ready", TEST);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #63.3;
    reg_rst_n = 1'b1;
    #2.1;
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int edges = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b1 && edges < REGISTER_LIMIT);
    if (reg_ack !== 1'b1) $fatal(1, "%s: register access to %h not acknowledged", TEST, addr);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack !== 1'b0 && edges < REGISTER_LIMIT);
    if (reg_ack !== 1'b0) $fatal(1, "%s: reg_ack stuck high after the access to %h", TEST, addr);
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  // PATHS of the package must match the ID register, so the tests follow the RTL they run on
  task automatic check_paths();
    bit [31:0] id;
    reg_access(1'b0, ADDR_ID, 32'd0, id);
    if (id[31:16] != 16'h5350 || int'(id[15:8]) != PATHS)
      $fatal(1, "%s: ID reads %h, expected 0x5350 and PATHS %0d", TEST, id, PATHS);
    $display("%s: ID %h, PATHS %0d", TEST, id, PATHS);
  endtask

  // Request ports, driven at the falling edge
  task automatic present(int port, bit [127:0] word, output longint at);
    longint start;
    @(negedge clk);
    start = cycle;
    req_data[port] = word;
    req_valid[port] = 1'b1;
    do begin
      @(negedge clk);
      if (cycle - start > INIT_LIMIT) $fatal(1, "%s: request on port %0d never taken", TEST, port);
    end while (!taken[port]);
    at = cycle;
    req_valid[port] = 1'b0;
  endtask

  // A request for the clk edge numbered edge, which must take it
  task automatic present_at(int port, bit [127:0] word, longint edge_number);
    while (cycle < edge_number - 1) @(negedge clk);
    if (cycle != edge_number - 1) $fatal(1, "%s: edge %0d already passed (cycle %0d)", TEST, edge_number, cycle);
    req_data[port] = word;
    req_valid[port] = 1'b1;
    @(negedge clk);
    req_valid[port] = 1'b0;
    if (!taken[port]) $fatal(1, "%s: request on port %0d not taken on edge %0d (ready low)", TEST, port, edge_number);
  endtask

  task automatic wait_decision(int flow, longint psn, int count, output bit [63:0] word);
    longint k = key(flow, psn);
    longint start = cycle;
    while (!decisions.exists(k) || decisions[k].size() < count) begin
      @(negedge clk);
      if (cycle - start > DECISION_LIMIT) $fatal(1, "%s: no decision for flow %0d psn %0d", TEST, flow, psn);
    end
    word = decisions[k][count - 1];
  endtask

  // A transmit request and its decision
  task automatic tx_decided(int port, int flow, longint psn, bit retx, int avoid_path, bit open,
                            output bit [63:0] word);
    longint k = key(flow, psn);
    int count = decisions.exists(k) ? decisions[k].size() : 0;
    longint at;
    present(2 + port, tx_word(flow, psn, retx, avoid_path, open), at);
    wait_decision(flow, psn, count + 1, word);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask
