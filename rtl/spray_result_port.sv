// Result port output register with a skid register
//
// Valid and data leave from the output register. The east merge sees room
// only while the skid register is empty, which does not depend on ready, so
// ready reaches nothing but the load enables below. A result that arrives
// while the output register is stalled waits in the skid register.
module spray_result_port #(
  parameter bit COUNT_FLAG = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        space,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic        sent,
  output logic        sent_flag
);

  logic skid_valid;
  logic [63:0] skid_data;
  logic arrive;

  assign space = ~skid_valid;
  assign arrive = in_valid & ~skid_valid;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (out_ready) begin
      out_valid <= skid_valid | arrive;
    end else begin
      out_valid <= out_valid | arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready | ~out_valid) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (out_ready) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= out_valid & (skid_valid | arrive);
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= in_data;
    end
  end

  // Transfers for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= 1'b0;
    end else begin
      sent <= out_valid & out_ready;
    end
  end

  if (COUNT_FLAG) begin : g_flag
    logic flagged;

    assign flagged = out_valid & out_data[63];

    always_ff @(posedge clk) begin
      if (rst) begin
        sent_flag <= 1'b0;
      end else begin
        sent_flag <= flagged & out_ready;
      end
    end
  end else begin : g_no_flag
    assign sent_flag = 1'b0;
  end

endmodule
