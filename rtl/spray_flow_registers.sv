// Per-flow rate, base_rtt, floor, limit and cursor in gated flip-flop rows
//
// Each address has two rows, one for the fields that the update writes back and one for the
// cursor, which the scanner writes three cycles later. Every row has its own clock gate, so the
// flops need no load enable and no reset. The reset sweep writes the initial state through the
// same ports.
module spray_flow_registers
  import spray_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic [7:0]  rate_init,

  input  logic        sweep_write,
  input  logic [6:0]  sweep_addr,

  input  logic        state_write,
  input  logic [6:0]  state_addr,
  input  logic [7:0]  write_rate,
  input  logic [7:0]  write_base_rtt,
  input  logic [11:0] write_floor,
  input  logic [11:0] write_limit,

  input  logic        cursor_write,
  input  logic [6:0]  cursor_addr,
  input  logic [11:0] cursor_value,

  input  logic [6:0]  read_addr,
  output logic [7:0]  read_rate,
  output logic [7:0]  read_base_rtt,
  output logic [11:0] read_floor,
  output logic [11:0] read_limit,

  input  logic [6:0]  cursor_read_addr,
  output logic [11:0] cursor_read
);

  logic state_enable;
  logic [6:0] state_target;
  logic [7:0] rate_data;
  logic [7:0] base_rtt_data;
  logic [11:0] floor_data;
  logic [11:0] limit_data;
  logic cursor_enable;
  logic [6:0] cursor_target;
  logic [11:0] cursor_data;

  logic [7:0] rate [FLOWS_PER_SLICE];
  logic [7:0] base_rtt [FLOWS_PER_SLICE];
  logic [11:0] floor [FLOWS_PER_SLICE];
  logic [11:0] limit [FLOWS_PER_SLICE];
  logic [11:0] cursor [FLOWS_PER_SLICE];

  // Write ports, the sweep writing the state at PSN 0
  assign state_enable = sweep_write | state_write;
  assign state_target = sweep_write ? sweep_addr : state_addr;
  assign rate_data = sweep_write ? rate_init : write_rate;
  assign base_rtt_data = sweep_write ? 8'hFF : write_base_rtt;
  assign floor_data = sweep_write ? '0 : write_floor;
  assign limit_data = sweep_write ? '0 : write_limit;

  assign cursor_enable = sweep_write | cursor_write;
  assign cursor_target = sweep_write ? sweep_addr : cursor_addr;
  assign cursor_data = sweep_write ? '0 : cursor_value;

  // Rows
  for (genvar row = 0; row < FLOWS_PER_SLICE; row++) begin : g_row
    logic state_clk;
    logic cursor_clk;
    logic [7:0] rate_row;
    logic [7:0] base_rtt_row;
    logic [11:0] floor_row;
    logic [11:0] limit_row;
    logic [11:0] cursor_row;

    spray_clock_gate u_state_gate (
      .clk(clk),
      .enable(state_enable && state_target == 7'(row)),
      .scan_en(scan_en),
      .gated_clk(state_clk)
    );

    spray_clock_gate u_cursor_gate (
      .clk(clk),
      .enable(cursor_enable && cursor_target == 7'(row)),
      .scan_en(scan_en),
      .gated_clk(cursor_clk)
    );

    always_ff @(posedge state_clk) begin
      rate_row <= rate_data;
      base_rtt_row <= base_rtt_data;
      floor_row <= floor_data;
      limit_row <= limit_data;
    end

    always_ff @(posedge cursor_clk) begin
      cursor_row <= cursor_data;
    end

    assign rate[row] = rate_row;
    assign base_rtt[row] = base_rtt_row;
    assign floor[row] = floor_row;
    assign limit[row] = limit_row;
    assign cursor[row] = cursor_row;
  end

  // Read ports
  assign read_rate = rate[read_addr];
  assign read_base_rtt = base_rtt[read_addr];
  assign read_floor = floor[read_addr];
  assign read_limit = limit[read_addr];
  assign cursor_read = cursor[cursor_read_addr];

endmodule
