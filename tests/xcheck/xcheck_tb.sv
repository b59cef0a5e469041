`timescale 1ns/1ps
// Four-state check of spray_top: no control output unknown once the resets have acted
module xcheck_tb;
  import spray_pkg::*;

  // A reset acts by the third edge of its clock, as in the main bench.
  localparam int RESET_ACT_EDGES = 3;
  localparam int READY_LIMIT = 400;
  localparam int DECISIONS = 6;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.371;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // Request data is X whenever its valid is low.
  logic [3:0] req_valid = '0;
  logic [127:0] req_data[4] = '{default: 'x};
  wire [3:0] req_ready;
  logic [3:0] res_ready = '1;
  wire [3:0] res_valid;
  wire [63:0] res_data[4];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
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

  int errors = 0;
  longint cycle = 0;
  int core_edges = 0;
  int register_edges = 0;
  bit core_checked = 0;
  bit register_checked = 0;
  int decisions = 0;
  int retransmits = 0;
  int decision_path[int];

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $error("%s (cycle %0d)", what, cycle);
  endfunction

  // The design's assertions are disabled by rst, which is X until the reset has acted, so they
  // start once the core reset has reached every register.
  initial $assertoff(0, dut);

  // Reset edges, counted from each fall
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) core_edges++;
    else core_edges = 0;
    if (core_edges > RESET_ACT_EDGES && !core_checked) begin
      core_checked = 1;
      $asserton(0, dut);
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) register_edges++;
    else register_edges = 0;
    if (register_edges > RESET_ACT_EDGES) register_checked = 1;
  end

  // Control outputs, sampled between edges. Before any reset has acted they must still be
  // unknown, or the run did not start from X.
  initial begin
    @(negedge clk);
    if (!$isunknown({req_ready, res_valid, reg_ack}))
      fail($sformatf("outputs known before any reset acted: ready %b valid %b reg_ack %b", req_ready, res_valid, reg_ack));
  end

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(req_ready)) fail($sformatf("request ready unknown: %b", req_ready));
      if ($isunknown(res_valid)) fail($sformatf("result valid unknown: %b", res_valid));
      if (core_edges > RESET_ACT_EDGES && (req_ready !== '0 || res_valid !== '0))
        fail($sformatf("ready %b or valid %b during the core reset", req_ready, res_valid));
    end
  end

  always @(negedge reg_clk) begin
    if (register_checked) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
      if (register_edges > RESET_ACT_EDGES && reg_ack !== 1'b0) fail("reg_ack high during the register reset");
    end
  end

  // Results taken
  always @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (res_valid[r] === 1'b1 && res_ready[r]) begin
        if ($isunknown(res_data[r])) fail($sformatf("result port %0d data unknown", r));
        if (r < 2) begin
          decision_word_t word;
          word = res_data[r];
          decision_path[int'(word.flow) << 24 | int'(word.psn)] = int'(word.path);
          decisions++;
        end else begin
          retransmits++;
        end
      end
    end
  end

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

  // One request, held until taken: ready seen between edges means the next edge takes it
  task automatic send(int port, logic [127:0] word);
    int waited = 0;
    tick();
    req_valid[port] = 1'b1;
    req_data[port] = word;
    while (req_ready[port] !== 1'b1 && waited < READY_LIMIT) begin
      tick();
      waited++;
    end
    tick();
    req_valid[port] = 1'b0;
    req_data[port] = 'x;
    if (waited >= READY_LIMIT) fail($sformatf("request port %0d never took its word", port));
  endtask

  task automatic send_tx(int port, int flow, int psn, bit open = 0, bit retx = 0, int avoid = 15);
    txreq_word_t word = '0;
    word.flow = flow[9:0];
    word.psn = psn[23:0];
    word.open = open;
    word.retx = retx;
    word.avoid_path = avoid[3:0];
    send(2 + port, {64'd0, word});
  endtask

  task automatic send_ack(int port, int flow, int psn, int cum_psn, bit trimmed = 0);
    ack_word_t word = '0;
    int key = flow << 24 | psn;
    word.flow = flow[9:0];
    word.psn = psn[23:0];
    word.cum_psn = cum_psn[23:0];
    word.path = decision_path.exists(key) ? decision_path[key][3:0] : '0;
    word.send_ts = 32'd1000;
    word.ack_ts = 32'd1040;
    word.trimmed = trimmed;
    send(port, word);
  endtask

  task automatic register_access(bit write, logic [15:0] addr, logic [31:0] wdata);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= write ? wdata : 'x;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 40);
    if (reg_ack !== 1'b1) fail($sformatf("register access to %h not acknowledged", addr));
    else if (!write && $isunknown(reg_rdata)) fail($sformatf("register %h reads %h", addr, reg_rdata));
    reg_req <= 1'b0;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 40);
  endtask

  task automatic wait_decisions(int count);
    int waited = 0;
    while (decisions < count && waited < 200) begin
      tick();
      waited++;
    end
    if (decisions < count) fail($sformatf("%0d decisions seen, %0d expected", decisions, count));
  endtask

  task automatic conclude();
    $display("xcheck: %0d cycles, %0d decisions, %0d retransmit requests, %0d errors",
             cycle, decisions, retransmits, errors);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  endtask

  // Traffic on two flows in different slices, with a trimmed acknowledgment and its retransmission
  task automatic traffic(int base);
    int first = decisions;
    send_tx(0, 3, base, 1);
    send_tx(1, 3, base + 1);
    send_tx(0, 12, base, 1);
    send_tx(1, 12, base + 1);
    send_tx(0, 3, base + 2);
    send_tx(1, 12, base + 2);
    wait_decisions(first + DECISIONS);
    send_ack(0, 3, base, base + 1);
    send_ack(1, 12, base + 1, base, 1);
    res_ready = 4'b1010;
    send_ack(1, 3, base + 2, base + 1);
    tick(20);
    res_ready = '1;
    send_tx(0, 12, base + 1, 0, 1, decision_path.exists(12 << 24 | base + 1) ? decision_path[12 << 24 | base + 1] : 15);
    tick(40);
  endtask

  initial begin
    // Both resets from time 0, released as in the main bench
    #63.3;
    reg_rst_n = 1'b1;
    #2.1;
    rst_n = 1'b1;
    wait_ready();
    traffic(100);
    register_access(0, 16'h0000, 'x);
    register_access(1, 16'h0010, 32'h0000_0203);
    register_access(0, 16'h0010, 'x);
    register_access(0, 16'h0040, 'x);
    if (retransmits == 0) fail("no retransmit request seen");

    // Each reset once more, alone, in mid-traffic
    fork
      traffic(400);
      begin
        tick(30);
        reg_rst_n = 1'b0;
        repeat (4) @(posedge reg_clk);
        #1.3 reg_rst_n = 1'b1;
      end
    join
    register_access(0, 16'h0004, 'x);
    tick(5);
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    wait_ready();
    traffic(700);
    conclude();
  end

  initial begin
    #20000;
    fail("watchdog");
    conclude();
  end

endmodule
