`timescale 1ns/1ps
// An acknowledgment with cum_psn below the floor, right behind another of its flow, does not move the limit back
module reorder_floor_tb;

  localparam string TEST = "reorder_floor";
  `include "fault_harness.svh"

  localparam bit [15:0] ADDR_REORDER = 16'h0020;
  localparam int REORDER_THRESHOLD = 32;
  localparam int FLOW = 421;
  localparam longint START = 1000;
  localparam int PACKETS = 42;
  localparam int SPACING = 4;
  localparam int SETTLE = 30;
  localparam int RESULT_WAIT = 100;

  // RAISING takes the limit to SECOND_HOLE + 1, and FOLLOWING's reorder point is SECOND_HOLE, one
  // below it with bit 1 at 0
  localparam longint LATE = START + 1;
  localparam longint FIRST_HOLE = START + 2;
  localparam longint SECOND_HOLE = START + 8;
  localparam longint RAISING = SECOND_HOLE + 1 + REORDER_THRESHOLD;
  localparam longint FOLLOWING = SECOND_HOLE + REORDER_THRESHOLD;

  typedef struct {
    longint edge_number;
    int port;
    longint psn;
    int reason;
  } request_t;

  int paths[longint];
  request_t requests[$];
  int errors = 0;

  // Retransmit requests of the flow
  always @(negedge clk) begin : request_record
    retransmit_word_t word;
    for (int port = 0; port < 2; port++)
      if (result_taken[2 + port]) begin
        word = result_data[2 + port];
        if (int'(word.flow) == FLOW)
          requests.push_back('{cycle, port, longint'(word.psn), int'(word.reason)});
      end
  end

  function automatic int path_of(bit [63:0] word);
    decision_word_t decision = word;
    return int'(decision.path);
  endfunction

  function automatic string request_list();
    string text = "";
    foreach (requests[i])
      text = {text, $sformatf(" psn %0d on rtx%0d (edge %0d, reason %0d)", requests[i].psn, requests[i].port,
                              requests[i].edge_number, requests[i].reason)};
    return requests.size() == 0 ? " none" : text;
  endfunction

  task automatic ack(int port, longint psn, longint cum_psn);
    longint at;
    present(port, ack_word(FLOW, psn, cum_psn, paths[psn]), at);
    idle(SETTLE);
  endtask

  initial begin
    bit [63:0] word;
    longint first_edge;
    longint pair_edge;

    power_up();
    check_paths();
    reg_write_word(ADDR_REORDER, REORDER_THRESHOLD);
    idle(10);

    // The flow's packets
    first_edge = cycle + SPACING;
    for (int j = 0; j < PACKETS; j++)
      present_at(2 + j % 2, tx_word(FLOW, START + j, 1'b0, 15, j == 0), first_edge + SPACING * j);
    for (int j = 0; j < PACKETS; j++) begin
      wait_decision(FLOW, START + j, 1, word);
      paths[START + j] = path_of(word);
    end
    idle(SETTLE);

    // LATE reaches the receiver late. The acknowledgments before it carry cum_psn LATE, and their
    // reorder points leave the limit at the floor.
    ack(0, START, LATE);
    for (longint psn = LATE + 2; psn <= LATE + REORDER_THRESHOLD; psn++)
      if (psn != SECOND_HOLE) ack(psn % 2, psn, LATE);
    ack(0, LATE, FIRST_HOLE);
    if (requests.size() != 0)
      $fatal(1, "%s: retransmit requests before the limit rose:%s, so the case was not reached", TEST,
             request_list());

    // FOLLOWING left the receiver before LATE arrived there, so its cum_psn is below the floor. Taken
    // on RAISING's edge behind it, it finds the flow state in the write-back register.
    pair_edge = cycle + SPACING;
    while (cycle < pair_edge - 1) @(negedge clk);
    req_data[0] = ack_word(FLOW, RAISING, FIRST_HOLE, paths[RAISING]);
    req_data[1] = ack_word(FLOW, FOLLOWING, LATE, paths[FOLLOWING]);
    req_valid[0] = 1'b1;
    req_valid[1] = 1'b1;
    @(negedge clk);
    req_valid[0] = 1'b0;
    req_valid[1] = 1'b0;
    if (!taken[0] || !taken[1])
      $fatal(1, "%s: psn %0d and %0d not taken together on edge %0d, so the case was not reached", TEST, RAISING,
             FOLLOWING, pair_edge);
    idle(RESULT_WAIT);
    $display("%s: flow %0d: psn %0d (cum_psn %0d) on ack0 and psn %0d (cum_psn %0d) on ack1, edge %0d, requests%s",
             TEST, FLOW, RAISING, FIRST_HOLE, FOLLOWING, LATE, pair_edge, request_list());

    if (requests.size() == 0 || requests[0].psn != FIRST_HOLE || requests[0].port != 0)
      $fatal(1, "%s: psn %0d was not requested first on rtx0, so the limit did not rise to %0d and the case was not reached",
             TEST, FIRST_HOLE, RAISING - REORDER_THRESHOLD);
    if (requests.size() != 2 || requests[1].psn != SECOND_HOLE || requests[1].port != 1
        || requests[1].reason != REASON_HOLE) begin
      errors++;
      $display("%s: the acknowledgment of psn %0d must request the hole at %0d below the limit %0d on rtx1",
               TEST, FOLLOWING, SECOND_HOLE, RAISING - REORDER_THRESHOLD);
    end

    if (errors == 0) begin
      $display("REORDER FLOOR PASS");
      $finish;
    end
    $display("REORDER FLOOR FAIL");
    $fatal(1, "%s: an acknowledgment whose reorder point is below the limit must not move the limit back", TEST);
  end

  initial begin
    #200us;
    $fatal(1, "%s: watchdog", TEST);
  end

endmodule
