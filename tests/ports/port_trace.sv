`timescale 1ns/1ps
// Cycle trace of spray_top's ports, written to the file named by +trace=FILE
module port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         reg_rst_n,

  input logic         ack0_valid,
  input logic         ack0_ready,
  input logic [127:0] ack0_data,
  input logic         ack1_valid,
  input logic         ack1_ready,
  input logic [127:0] ack1_data,
  input logic         txreq0_valid,
  input logic         txreq0_ready,
  input logic [63:0]  txreq0_data,
  input logic         txreq1_valid,
  input logic         txreq1_ready,
  input logic [63:0]  txreq1_data,

  input logic         dec0_valid,
  input logic         dec0_ready,
  input logic [63:0]  dec0_data,
  input logic         dec1_valid,
  input logic         dec1_ready,
  input logic [63:0]  dec1_data,
  input logic         rtx0_valid,
  input logic         rtx0_ready,
  input logic [63:0]  rtx0_data,
  input logic         rtx1_valid,
  input logic         rtx1_ready,
  input logic [63:0]  rtx1_data,

  input logic         reg_req,
  input logic         reg_ack,
  input logic         reg_write,
  input logic [15:0]  reg_addr,
  input logic [31:0]  reg_wdata,
  input logic [31:0]  reg_rdata,

  input logic         scan_en,
  input logic [16:0]  scan_out
);

  int file = 0;
  string name;
  longint cycle = 0;

  logic [17:0] level;
  logic [17:0] level_q = 'x;
  logic [81:0] register;
  logic [81:0] register_q = 'x;

  initial if ($value$plusargs("trace=%s", name)) begin
    file = $fopen(name, "w");
    if (file == 0) $fatal(1, "cannot write the port trace %s", name);
  end

  assign level = {rst_n, reg_rst_n,
                  ack0_valid, ack0_ready, ack1_valid, ack1_ready,
                  txreq0_valid, txreq0_ready, txreq1_valid, txreq1_ready,
                  dec0_valid, dec0_ready, dec1_valid, dec1_ready,
                  rtx0_valid, rtx0_ready, rtx1_valid, rtx1_ready};
  assign register = {reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata};

  // Values before the edge, since the design and the bench update on it
  always @(posedge clk) if (file != 0) begin
    cycle++;

    // Levels and the register port, on change
    if (level !== level_q) $fwrite(file, "%0d level %b\n", cycle, level);
    level_q = level;
    if (register !== register_q)
      $fwrite(file, "%0d reg req %b write %b addr %h wdata %h ack %b rdata %h\n", cycle,
              reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata);
    register_q = register;
    if (scan_en !== 1'b0 || scan_out !== '0) $fwrite(file, "%0d scan %b %h\n", cycle, scan_en, scan_out);

    // Transfers
    if (ack0_valid && ack0_ready) $fwrite(file, "%0d ack0 %h\n", cycle, ack0_data);
    if (ack1_valid && ack1_ready) $fwrite(file, "%0d ack1 %h\n", cycle, ack1_data);
    if (txreq0_valid && txreq0_ready) $fwrite(file, "%0d txreq0 %h\n", cycle, txreq0_data);
    if (txreq1_valid && txreq1_ready) $fwrite(file, "%0d txreq1 %h\n", cycle, txreq1_data);

    // Results offered, taken or not
    if (dec0_valid) $fwrite(file, "%0d dec0 %b %h\n", cycle, dec0_ready, dec0_data);
    if (dec1_valid) $fwrite(file, "%0d dec1 %b %h\n", cycle, dec1_ready, dec1_data);
    if (rtx0_valid) $fwrite(file, "%0d rtx0 %b %h\n", cycle, rtx0_ready, rtx0_data);
    if (rtx1_valid) $fwrite(file, "%0d rtx1 %b %h\n", cycle, rtx1_ready, rtx1_data);
  end

  final if (file != 0) $fclose(file);

endmodule

bind spray_top port_trace u_port_trace (.*);
