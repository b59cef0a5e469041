// Configuration and statistics registers in the core clock domain
module spray_registers
  import spray_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   access,
  input  logic                   write,
  input  logic [15:0]            address,
  input  logic [31:0]            write_data,
  output logic [31:0]            read_data,

  output logic [CONFIG_BITS-1:0] cfg,
  output logic [3:0]             rtt_shift,
  input  logic                   all_init_done,

  input  logic [1:0]             ack_accepted,
  input  logic [1:0]             txreq_accepted,
  input  logic [1:0]             dec_sent,
  input  logic [1:0]             rtx_sent,
  input  logic [1:0]             congested_sent
);

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] WEIGHT = 16'h0010;
  localparam logic [15:0] WEIGHT_STEP = 16'h0014;
  localparam logic [15:0] RTT = 16'h0018;
  localparam logic [15:0] RATE = 16'h001C;
  localparam logic [15:0] REORDER = 16'h0020;
  localparam logic [15:0] ENTROPY = 16'h0024;
  localparam logic [15:0] COUNTER_BASE = 16'h0040;
  localparam int COUNTERS = 9;
  localparam int FIRST_GATED = 6;

  localparam logic [31:0] ID_VALUE = {16'h5350, 8'(PATHS), 8'h02};

  config_t config_word;
  logic [3:0] rtt_shift_value;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;
  logic [1:0] counter_step [COUNTERS];
  logic write_access;

  assign write_access = access & write;

  // Configuration, clocked on a reset or a register write
  logic config_clk;

  spray_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | write_access),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      config_word.weight_init <= 12'h800;
      config_word.weight_floor <= 12'h100;
      config_word.weight_step <= 12'h010;
      config_word.weight_cut_shift <= 3'd1;
      config_word.inflight_shift <= 3'd5;
      rtt_shift_value <= 4'd4;
      config_word.srtt_shift <= 3'd3;
      config_word.rise_threshold <= 8'h10;
      config_word.rate_init <= 8'h80;
      config_word.rate_step <= 8'h01;
      config_word.rate_cut_shift <= 3'd2;
      config_word.rate_min <= 8'h08;
      config_word.reorder_threshold <= 8'h20;
      config_word.entropy_base <= 16'h0000;
    end else if (write_access) begin
      case (address)
        WEIGHT: begin
          config_word.weight_init <= write_data[11:0];
          config_word.weight_floor <= write_data[27:16];
        end
        WEIGHT_STEP: begin
          config_word.weight_step <= write_data[11:0];
          config_word.weight_cut_shift <= write_data[18:16];
          config_word.inflight_shift <= write_data[26:24];
        end
        RTT: begin
          rtt_shift_value <= write_data[3:0];
          config_word.srtt_shift <= write_data[10:8];
          config_word.rise_threshold <= write_data[23:16];
        end
        RATE: begin
          config_word.rate_init <= write_data[7:0];
          config_word.rate_step <= write_data[15:8];
          config_word.rate_cut_shift <= write_data[18:16];
          config_word.rate_min <= write_data[31:24];
        end
        REORDER: begin
          config_word.reorder_threshold <= write_data[7:0];
        end
        ENTROPY: begin
          config_word.entropy_base <= write_data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg = config_word;
  assign rtt_shift = rtt_shift_value;

  // Statistics counters
  assign counter_step[0] = {1'b0, ack_accepted[0]};
  assign counter_step[1] = {1'b0, ack_accepted[1]};
  assign counter_step[2] = {1'b0, txreq_accepted[0]};
  assign counter_step[3] = {1'b0, txreq_accepted[1]};
  assign counter_step[4] = {1'b0, dec_sent[0]};
  assign counter_step[5] = {1'b0, dec_sent[1]};
  assign counter_step[6] = {1'b0, rtx_sent[0]};
  assign counter_step[7] = {1'b0, rtx_sent[1]};
  assign counter_step[8] = 2'(congested_sent[0]) + 2'(congested_sent[1]);

  // Only the counters from FIRST_GATED on (retransmit requests and flagged decisions) are clocked
  // through gates. The other six step in most cycles of a busy controller, where a gate and the
  // clock buffer behind it cost about as much as they save.
  // Each counter stands in a variable of its own, so that counters on different clocks form no
  // memory.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic counter_clk;
    logic [31:0] count;

    assign counter_clear[index] = write_access && address == COUNTER_BASE + 16'(4 * index);

    if (index >= FIRST_GATED) begin : g_gate
      spray_clock_gate u_counter_gate (
        .clk(clk),
        .enable(rst || counter_clear[index] || counter_step[index] != 2'd0),
        .scan_en(scan_en),
        .gated_clk(counter_clk)
      );
    end else begin : g_free
      assign counter_clk = clk;
    end

    always_ff @(posedge counter_clk) begin
      if (rst || counter_clear[index]) begin
        count <= '0;
      end else begin
        count <= count + 32'(counter_step[index]);
      end
    end

    assign counter[index] = count;
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (address)
      ID: read_data = ID_VALUE;
      STATUS: read_data[0] = all_init_done;
      WEIGHT: begin
        read_data[11:0] = config_word.weight_init;
        read_data[27:16] = config_word.weight_floor;
      end
      WEIGHT_STEP: begin
        read_data[11:0] = config_word.weight_step;
        read_data[18:16] = config_word.weight_cut_shift;
        read_data[26:24] = config_word.inflight_shift;
      end
      RTT: begin
        read_data[3:0] = rtt_shift_value;
        read_data[10:8] = config_word.srtt_shift;
        read_data[23:16] = config_word.rise_threshold;
      end
      RATE: begin
        read_data[7:0] = config_word.rate_init;
        read_data[15:8] = config_word.rate_step;
        read_data[18:16] = config_word.rate_cut_shift;
        read_data[31:24] = config_word.rate_min;
      end
      REORDER: read_data[7:0] = config_word.reorder_threshold;
      ENTROPY: read_data[15:0] = config_word.entropy_base;
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (address == COUNTER_BASE + 16'(4 * index)) begin
            read_data = counter[index];
          end
        end
      end
    endcase
  end

endmodule
