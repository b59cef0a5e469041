// Issue from the slice queue, with result space reserved, and the reset sweep
//
// After reset we write the initial flow state to every address, one a cycle, and then raise
// init_done. From then on the queue head is issued when the result FIFO of its kind can take its
// result behind every event still in flight. Decisions are pushed in cycle 6 and retransmit requests
// in cycle 9, so a transmit request counts against the decision FIFO for four cycles after issue and
// an acknowledgment against the retransmit FIFO for seven.
module spray_issue
  import spray_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           head_valid,
  input  event_t         head_event,
  input  logic [3:0]     dec_space,
  input  logic [3:0]     rtx_space,
  output logic           issue,
  output logic           macro_read,

  output logic           read_valid,
  output event_t         read_event,

  output logic           sweep_write,
  output logic [6:0]     sweep_addr,
  output logic           init_done
);

  logic [3:0] transmit_stages;
  logic [6:0] ack_stages;
  logic [3:0] transmit_pending;
  logic [3:0] ack_pending;
  logic decision_room;
  logic retransmit_room;

  // Results owed by events in flight
  always_comb begin
    transmit_pending = '0;
    for (int stage = 0; stage < 4; stage++) begin
      transmit_pending = transmit_pending + 4'(transmit_stages[stage]);
    end
  end

  always_comb begin
    ack_pending = '0;
    for (int stage = 0; stage < 7; stage++) begin
      ack_pending = ack_pending + 4'(ack_stages[stage]);
    end
  end

  assign decision_room = dec_space > transmit_pending;
  assign retransmit_room = rtx_space > ack_pending;
  assign issue = init_done & head_valid & (head_event.is_ack ? retransmit_room : decision_room);

  // An open request starts from the initial state and reads no register file
  assign macro_read = issue & (head_event.is_ack | ~head_event.open);

  always_ff @(posedge clk) begin
    if (rst) begin
      transmit_stages <= '0;
      ack_stages <= '0;
    end else begin
      transmit_stages <= {transmit_stages[2:0], issue & ~head_event.is_ack};
      ack_stages <= {ack_stages[5:0], issue & head_event.is_ack};
    end
  end

  // Read stage register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_event <= head_event;
  end

  // Reset sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_write <= 1'b1;
      sweep_addr <= '0;
      init_done <= 1'b0;
    end else if (sweep_write) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == 7'(FLOWS_PER_SLICE - 1)) begin
        sweep_write <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
