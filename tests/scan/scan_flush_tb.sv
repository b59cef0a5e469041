`timescale 1ns/1ps
// Scan shift of a netlist: stimulus in, scan_out of every cycle back to a file
module scan_flush_tb;

`ifdef SPRAY_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_CYCLES = 1 << 16;

  // Both clocks at 100 MHz, in phase
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SPRAY_TOP
  spray_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .ack0_valid(1'b0),
    .ack0_data('0),
    .ack1_valid(1'b0),
    .ack1_data('0),
    .txreq0_valid(1'b0),
    .txreq0_data('0),
    .txreq1_valid(1'b0),
    .txreq1_data('0),
    .dec0_ready(1'b0),
    .dec1_ready(1'b0),
    .rtx0_ready(1'b0),
    .rtx1_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  spray_slice dut (
    .clk(clk),
    .rst(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_id('0),
    .cfg('0),
    .req_valid('0),
    .req_slice('0),
    .req_event('0),
    .dec_credit(1'b0),
    .rtx_credit(1'b0)
  );
`endif

  logic [CHAINS-1:0] stimulus[MAX_CYCLES];
  logic [CHAINS-1:0] response[MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int file;

  // A bit driven at a falling edge is shifted at the next rising edge, so response[t] holds
  // stimulus[t - length] once the chain is full.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan flush: +stimulus, +response and +cycles (at most %0d) are needed", MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    scan_in = stimulus[0];
    for (int t = 1; t < cycles; t++) begin
      @(negedge clk);
      response[t] = scan_out;
      scan_in = stimulus[t];
    end
    response[0] = '0;
    $writememb(response_file, response, 0, cycles - 1);
    $finish;
  end

endmodule
