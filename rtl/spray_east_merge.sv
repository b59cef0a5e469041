// Return merge at the east end of the spine
//
// We keep a FIFO for every column, lane and port, so a result never waits
// behind one for the other port. Each FIFO is sized to the column merge's
// credits for its port, and every entry that leaves returns one credit on
// that port's wire. Each port takes one result a cycle by round-robin over
// its four column FIFOs. An empty FIFO falls through, so an uncontended result
// reaches the port register in the cycle it arrives.
module spray_east_merge
  import spray_pkg::*;
#(
  parameter int COLUMNS = SLICES / 2
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  input  logic [COLUMNS-1:0]             column_dec_valid,
  input  logic [COLUMNS*RESULT_BITS-1:0] column_dec_result,
  output logic [2*COLUMNS-1:0]           column_dec_credit,
  input  logic [COLUMNS-1:0]             column_rtx_valid,
  input  logic [COLUMNS*RESULT_BITS-1:0] column_rtx_result,
  output logic [2*COLUMNS-1:0]           column_rtx_credit,

  output logic [1:0]                     dec_valid,
  output logic [127:0]                   dec_data,
  input  logic [1:0]                     dec_space,
  output logic [1:0]                     rtx_valid,
  output logic [127:0]                   rtx_data,
  input  logic [1:0]                     rtx_space
);

  localparam int POINTER_BITS = $clog2(COLUMNS);

  logic [COLUMNS-1:0] in_valid [2];
  logic [COLUMNS*RESULT_BITS-1:0] in_result [2];
  logic [2*COLUMNS-1:0] credit [2];
  logic [1:0] port_valid [2];
  logic [127:0] port_data [2];
  logic [1:0] port_space [2];

  // Lane 0 carries decisions, lane 1 retransmit requests
  assign in_valid[0] = column_dec_valid;
  assign in_result[0] = column_dec_result;
  assign in_valid[1] = column_rtx_valid;
  assign in_result[1] = column_rtx_result;
  assign port_space[0] = dec_space;
  assign port_space[1] = rtx_space;

  assign column_dec_credit = credit[0];
  assign column_rtx_credit = credit[1];
  assign dec_valid = port_valid[0];
  assign dec_data = port_data[0];
  assign rtx_valid = port_valid[1];
  assign rtx_data = port_data[1];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    result_t arrival [COLUMNS];
    logic [COLUMNS-1:0] grant [2];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_arrival
      assign arrival[column] = in_result[lane][column*RESULT_BITS+:RESULT_BITS];
    end

    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [COLUMNS-1:0] head_valid;
      logic [63:0] head_data [COLUMNS];
      logic [POINTER_BITS-1:0] pointer;
      logic [POINTER_BITS-1:0] chosen;
      logic found;

      // Column FIFOs of this port
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        spray_merge_fifo #(
          .DEPTH(RESULT_CREDITS),
          .WIDTH(64)
        ) u_fifo (
          .clk(clk),
          .rst(rst),
          .scan_en(scan_en),
          .push(in_valid[lane][column] && arrival[column].port == 1'(port)),
          .push_data(arrival[column].data),
          .pop(grant[port][column]),
          .head_valid(head_valid[column]),
          .head_data(head_data[column])
        );
      end

      // Round-robin over the columns
      always_comb begin
        found = 1'b0;
        chosen = pointer;
        for (int step = 0; step < COLUMNS; step++) begin
          if (!found && head_valid[POINTER_BITS'(pointer + POINTER_BITS'(step))]) begin
            found = 1'b1;
            chosen = POINTER_BITS'(pointer + POINTER_BITS'(step));
          end
        end
      end

      always_comb begin
        grant[port] = '0;
        grant[port][chosen] = found & port_space[lane][port];
      end

      always_comb begin
        port_data[lane][64*port+:64] = '0;
        for (int column = 0; column < COLUMNS; column++) begin
          if (grant[port][column]) begin
            port_data[lane][64*port+:64] = head_data[column];
          end
        end
      end

      assign port_valid[lane][port] = |grant[port];

      always_ff @(posedge clk) begin
        if (rst) begin
          pointer <= '0;
        end else if (port_valid[lane][port]) begin
          pointer <= chosen + 1'b1;
        end
      end
    end

    // Credits back to the columns, two wires each
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[lane] <= '0;
      end else begin
        for (int column = 0; column < COLUMNS; column++) begin
          credit[lane][2*column] <= grant[0][column];
          credit[lane][2*column+1] <= grant[1][column];
        end
      end
    end
  end

endmodule
