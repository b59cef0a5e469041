// Path selection for transmit requests, in two stages
//
// The first stage scores every path of the read register and compares every pair of scores. The
// second drops the paths chosen by same-flow transmit requests in the update and write-back stages,
// whose effects the read register lacks, and takes the best path left. Ties go to the first path
// at or after a pointer that moves on with every decision.
module spray_selector
  import spray_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [11:0]             weight_init,
  input  logic [11:0]             weight_floor,
  input  logic [2:0]              inflight_shift,

  input  logic                    read_valid,
  input  event_t                  read_event,
  input  path_entry_t [PATHS-1:0] read_entries,

  output logic                    score_valid,
  output logic                    choose_valid,
  output logic                    update_valid,
  output event_t                  update_event,
  output logic [PATH_BITS-1:0]    update_path
);

  localparam int SCORE_BITS = 14;
  localparam int PAIRS = PATHS * (PATHS - 1) / 2;
  localparam logic [PATHS-1:0] LAST_PATH = 1 << (PATHS - 1);

  // Position of the pair (first, second), first below second, in the pair vectors
  function automatic int pair(input int first, input int second);
    return first * PATHS - first * (first + 1) / 2 + second - first - 1;
  endfunction

  event_t score_event;
  event_t choose_event;
  logic commit_valid;
  logic [6:0] commit_addr;
  logic [PATH_BITS-1:0] commit_path;

  logic score_open;
  logic signed [SCORE_BITS-1:0] score [PATHS];
  logic [PATHS-1:0] allowed;
  logic [PAIRS-1:0] greater;
  logic [PAIRS-1:0] equal;

  logic [PATHS-1:0] choose_allowed;
  logic [PAIRS-1:0] choose_greater;
  logic [PAIRS-1:0] choose_equal;
  logic choose_open;
  logic [PATHS-1:0] from_pointer;
  logic [PATHS-1:0] beats [PATHS];
  logic [PATHS-1:0] excluded;
  logic [PATHS-1:0] avoided;
  logic [PATHS-1:0] preferred;
  logic [PATHS-1:0] candidates;
  logic [PATHS-1:0] winner;
  logic [PATH_BITS-1:0] chosen;

  // Stage 1, scores and pairwise compares
  assign score_open = ~score_event.is_ack & score_event.open;

  for (genvar path = 0; path < PATHS; path++) begin : g_score
    logic [11:0] weight;
    logic [5:0] inflight;
    logic [12:0] penalty;
    logic active;

    // An open request selects on the initial state of its flow
    assign weight = score_open ? weight_init : read_entries[path].weight;
    assign inflight = score_open ? '0 : read_entries[path].inflight;
    assign penalty = 13'(inflight) << inflight_shift;
    assign score[path] = SCORE_BITS'(weight) - SCORE_BITS'(penalty);
    assign active = score_open | (weight >= weight_floor);
    assign allowed[path] = active & ~(score_event.retx & score_event.path == PATH_BITS'(path));
  end

  for (genvar first = 0; first < PATHS; first++) begin : g_compare
    for (genvar second = first + 1; second < PATHS; second++) begin : g_against
      assign greater[pair(first, second)] = score[first] > score[second];
      assign equal[pair(first, second)] = score[first] == score[second];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      score_valid <= 1'b0;
      choose_valid <= 1'b0;
    end else begin
      score_valid <= read_valid;
      choose_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    score_event <= read_event;
    choose_event <= score_event;
    choose_allowed <= allowed;
    choose_greater <= greater;
    choose_equal <= equal;
  end

  // Stage 2, exclusions and the best path
  assign choose_open = ~choose_event.is_ack & choose_event.open;

  for (genvar path = 0; path < PATHS; path++) begin : g_exclude
    logic by_update;
    logic by_commit;

    assign by_update = update_valid & ~update_event.is_ack & update_event.addr == choose_event.addr
                       & update_path == PATH_BITS'(path);
    assign by_commit = commit_valid & commit_addr == choose_event.addr & commit_path == PATH_BITS'(path);
    assign excluded[path] = ~choose_open & (by_update | by_commit);
    assign avoided[path] = choose_event.retx & choose_event.path == PATH_BITS'(path);
  end

  // If the exclusions leave nothing we drop them, and then the active rule too. A retransmission
  // still never takes its avoid_path.
  assign preferred = choose_allowed & ~excluded;
  assign candidates = (preferred != '0) ? preferred : (choose_allowed != '0) ? choose_allowed : ~avoided;

  for (genvar first = 0; first < PATHS; first++) begin : g_beats
    assign beats[first][first] = 1'b1;
    for (genvar second = first + 1; second < PATHS; second++) begin : g_against
      logic first_wins;

      assign first_wins = choose_greater[pair(first, second)]
                          | (choose_equal[pair(first, second)] & (from_pointer[first] | ~from_pointer[second]));
      assign beats[first][second] = first_wins;
      assign beats[second][first] = ~first_wins;
    end
  end

  always_comb begin
    for (int first = 0; first < PATHS; first++) begin
      winner[first] = candidates[first];
      for (int second = 0; second < PATHS; second++) begin
        winner[first] = winner[first] & (~candidates[second] | beats[first][second]);
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int path = 0; path < PATHS; path++) begin
      chosen = chosen | (winner[path] ? PATH_BITS'(path) : '0);
    end
  end

  // Tie-break pointer
  // We keep the pointer as the mask of paths at or after it. Of two tied paths the lower one goes
  // first unless only the higher one is at or after the pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      from_pointer <= '1;
    end else if (choose_valid & ~choose_event.is_ack) begin
      from_pointer <= (from_pointer == LAST_PATH) ? '1 : from_pointer << 1;
    end
  end

  // Update and write-back stage registers
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      update_valid <= choose_valid;
      commit_valid <= update_valid & ~update_event.is_ack;
    end
  end

  always_ff @(posedge clk) begin
    update_event <= choose_event;
    update_path <= chosen;
    commit_addr <= update_event.addr;
    commit_path <= update_path;
  end

endmodule
