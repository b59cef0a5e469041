// Shared sizes, port words and slice event format
package spray_pkg;

  // Sizes
  localparam int PATHS = 6;
  localparam int PATH_BITS = 4;
  localparam int SLICES = 8;
  localparam int FLOW_BITS = 10;
  localparam int ADDR_BITS = 7;
  localparam int FLOWS_PER_SLICE = 128;
  localparam int PSN_BITS = 24;
  localparam int SEQ_BITS = 12;
  localparam int BITMAP_BITS = 256;
  localparam int SCOREBOARD_MACROS = PATHS / 2;
  localparam int BITMAP_MACROS = 4;
  localparam int MACROS = SCOREBOARD_MACROS + BITMAP_MACROS + 1;
  localparam int LANES = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int READY_RESERVE = 8;
  localparam int RESULT_CREDITS = 4;

  // Acknowledgment port word (ack0_data, ack1_data)
  typedef struct packed {
    logic        trimmed;
    logic        ecn;
    logic [31:0] ack_ts;
    logic [31:0] send_ts;
    logic [3:0]  path;
    logic [23:0] cum_psn;
    logic [23:0] psn;
    logic [9:0]  flow;
  } ack_word_t;

  // Transmit request port word (txreq0_data, txreq1_data)
  typedef struct packed {
    logic [23:0] reserved;
    logic        open;
    logic [3:0]  avoid_path;
    logic        retx;
    logic [23:0] psn;
    logic [9:0]  flow;
  } txreq_word_t;

  // Decision port word (dec0_data, dec1_data)
  typedef struct packed {
    logic        congested;
    logic        retx;
    logic [7:0]  rate;
    logic [15:0] entropy;
    logic [3:0]  path;
    logic [23:0] psn;
    logic [9:0]  flow;
  } decision_word_t;

  // Retransmit port word (rtx0_data, rtx1_data)
  typedef struct packed {
    logic [23:0] reserved;
    logic [1:0]  reason;
    logic [3:0]  path;
    logic [23:0] psn;
    logic [9:0]  flow;
  } retransmit_word_t;

  localparam logic [1:0] REASON_HOLE = 2'd0;
  localparam logic [1:0] REASON_TRIMMED = 2'd1;

  // Slice event, as broadcast on each request lane
  typedef struct packed {
    logic        is_ack;
    logic        port;
    logic [6:0]  addr;
    logic [23:0] psn;
    logic [11:0] cum_psn;    // modulo 4096, as the slice keeps its positions
    logic [3:0]  path;
    logic [7:0]  rtt;
    logic        ecn;
    logic        trimmed;
    logic        retx;
    logic        open;
  } event_t;

  localparam int EVENT_BITS = $bits(event_t);

  // Result lane word: the port word and the number of the port it leaves on
  typedef struct packed {
    logic        port;
    logic [63:0] data;
  } result_t;

  localparam int RESULT_BITS = $bits(result_t);

  // Scoreboard entry, two to a 64-bit word
  typedef struct packed {
    logic [5:0]  inflight;
    logic [7:0]  srtt;
    logic [11:0] weight;
    logic [5:0]  entropy_offset;
  } path_entry_t;

  // Reroute guard, bits 63:40 of the flow-state word, with bit 40 reserved and written 0
  typedef struct packed {
    logic [6:0]  quarantine_base;
    logic [15:0] quarantine;
    logic        reserved;
  } reroute_guard_t;

  // Static configuration, broadcast from the register block
  typedef struct packed {
    logic [11:0] weight_init;
    logic [11:0] weight_floor;
    logic [11:0] weight_step;
    logic [2:0]  weight_cut_shift;
    logic [2:0]  inflight_shift;
    logic [2:0]  srtt_shift;
    logic [7:0]  rise_threshold;
    logic [7:0]  rate_init;
    logic [7:0]  rate_step;
    logic [2:0]  rate_cut_shift;
    logic [7:0]  rate_min;
    logic [7:0]  reorder_threshold;
    logic [15:0] entropy_base;
  } config_t;

  localparam int CONFIG_BITS = $bits(config_t);

endpackage
