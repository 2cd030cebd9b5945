// Minimum select and bias resolution

module min_select
  import stabilizer_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          search_valid,
  input  logic [CYCLE_WIDTH-1:0]        search_cycle,
  input  logic                          sad_valid,
  input  logic [CYCLE_WIDTH-1:0]        sad_cycle,
  input  logic [ENGINES-1:0]            sad_allowed,
  input  logic [ENGINES-1:0][11:0]      sad,
  input  candidate_t                    up_vector,
  input  candidate_t                    left_vector,
  input  logic                          resolve_cost,
  input  logic                          left_exists,
  input  logic                          up_exists,
  input  logic [11:0]                   bias,
  output candidate_t                    result
);

  typedef struct packed {
    logic        allowed;
    logic [11:0] sad;
    candidate_t  index;
  } entry_t;

  localparam entry_t EMPTY = '{allowed: 1'b0, sad: '0, index: NO_CANDIDATE};

  // Keep the lower entry, and of equal ones the lower candidate index: entry_pick

  // Name each engine's candidate
  localparam int OPTIONS = 2 ** CYCLE_WIDTH;

  entry_t [ENGINES-1:0] entry;

  for (genvar e = 0; e < ENGINES; e++) begin : g_entry
    candidate_t [OPTIONS-1:0] option;

    for (genvar c = 0; c < OPTIONS; c++) begin : g_option
      assign option[c] = c < SLOT_CYCLES ? candidate_index(c, e) : NO_CANDIDATE;
    end

    assign entry[e].allowed = sad_allowed[e];
    assign entry[e].sad = sad[e];
    assign entry[e].index = option[sad_cycle];
  end

  // Reduce groups of four engines
  localparam int GROUPS = (ENGINES + 3) / 4;

  entry_t [GROUPS-1:0] group_best;
  logic                group_valid;
  logic                group_first;
  logic                group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (sad_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    entry_t [3:0] member;

    for (genvar i = 0; i < 4; i++) begin : g_member
      if (4 * g + i < ENGINES) begin : g_engine
        assign member[i] = entry[4 * g + i];
      end else begin : g_empty
        assign member[i] = EMPTY;
      end
    end

    entry_t lower_pair;
    entry_t upper_pair;
    entry_t group_next;

    entry_pick u_lower_pair (.earlier(member[0]), .later(member[1]), .chosen(lower_pair));
    entry_pick u_upper_pair (.earlier(member[2]), .later(member[3]), .chosen(upper_pair));
    entry_pick u_group (.earlier(lower_pair), .later(upper_pair), .chosen(group_next));

    always_ff @(posedge group_clk) begin
      group_best[g] <= group_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
    end else begin
      group_valid <= sad_valid;
      group_first <= sad_valid && sad_cycle == '0;
    end
  end

  // Reduce the groups
  entry_t cycle_best;
  entry_t cycle_next;
  logic   cycle_valid;
  logic   cycle_first;
  logic   cycle_clk;

  entry_t [GROUPS-1:0] cycle_chain;

  assign cycle_chain[0] = group_best[0];

  for (genvar g = 1; g < GROUPS; g++) begin : g_cycle
    entry_pick u_pick (.earlier(cycle_chain[g - 1]), .later(group_best[g]), .chosen(cycle_chain[g]));
  end

  assign cycle_next = cycle_chain[GROUPS-1];

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk) begin
    cycle_best <= cycle_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
      cycle_first <= 1'b0;
    end else begin
      cycle_valid <= group_valid;
      cycle_first <= group_first;
    end
  end

  // Keep the unbiased minimum of the block
  entry_t best;
  logic   best_clk;

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (cycle_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  entry_t best_next;

  entry_pick u_best_pick (.earlier(best), .later(cycle_best), .chosen(best_next));

  always_ff @(posedge best_clk) begin
    best <= cycle_first ? cycle_best : best_next;
  end

  // Take the upper vector
  // It is taken one cycle before the block's first SADs arrive, and the
  // previous block's last SADs still match the old one.
  candidate_t up_target;
  logic       up_target_clk;

  clock_gate u_up_target_gate (
    .clk         (clk),
    .enable      (search_valid && search_cycle == CYCLE_WIDTH'(SAD_LATENCY - 1)),
    .test_enable (scan_en),
    .gated_clk   (up_target_clk)
  );

  always_ff @(posedge up_target_clk) begin
    up_target <= up_vector;
  end

  // Hold the first SADs
  // The left neighbour's vector is final only after the SADs of the first
  // HOLD_CYCLES search cycles have passed, so those are matched from here.
  logic [HOLD_CYCLES-1:0][ENGINES-1:0]       hold_allowed;
  logic [HOLD_CYCLES-1:0][ENGINES-1:0][11:0] hold_sad;

  for (genvar h = 0; h < HOLD_CYCLES; h++) begin : g_hold
    logic hold_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sad_valid && sad_cycle == CYCLE_WIDTH'(h)),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    logic [ENGINES-1:0]       allowed;
    logic [ENGINES-1:0][11:0] value;

    always_ff @(posedge hold_clk) begin
      allowed <= sad_allowed;
      value <= sad;
    end

    assign hold_allowed[h] = allowed;
    assign hold_sad[h] = value;
  end

  // Match the neighbours' vectors
  logic        left_open;
  logic        left_hit;
  logic [12:0] left_found;
  logic        up_hit;
  logic [12:0] up_found;

  assign left_open = sad_valid && sad_cycle >= CYCLE_WIDTH'(HOLD_CYCLES);

  always_comb begin
    left_hit = 1'b0;
    left_found = '0;
    up_hit = 1'b0;
    up_found = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (left_open && entry[e].index == left_vector) begin
        left_hit = 1'b1;
        left_found = left_found | {entry[e].allowed, entry[e].sad};
      end
      if (sad_valid && entry[e].index == up_target) begin
        up_hit = 1'b1;
        up_found = up_found | {entry[e].allowed, entry[e].sad};
      end
    end
    if (sad_valid && sad_cycle == CYCLE_WIDTH'(HOLD_CYCLES)) begin
      for (int h = 0; h < HOLD_CYCLES; h++) begin
        for (int e = 0; e < ENGINES; e++) begin
          if (candidate_index(h, e) == left_vector) begin
            left_hit = 1'b1;
            left_found = left_found | {hold_allowed[h][e], hold_sad[h][e]};
          end
        end
      end
    end
  end

  // Capture the neighbours' SADs
  logic        left_allowed;
  logic [11:0] left_sad;
  logic        up_allowed;
  logic [11:0] up_sad;
  candidate_t  up_index;
  logic        left_clk;
  logic        up_clk;

  clock_gate u_left_gate (
    .clk         (clk),
    .enable      (left_hit),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  clock_gate u_up_gate (
    .clk         (clk),
    .enable      (up_hit),
    .test_enable (scan_en),
    .gated_clk   (up_clk)
  );

  always_ff @(posedge left_clk) begin
    {left_allowed, left_sad} <= left_found;
  end

  always_ff @(posedge up_clk) begin
    {up_allowed, up_sad} <= up_found;
    up_index <= up_target;
  end

  // Subtract the bias
  // The next block's first capture may overwrite the captured SADs at the
  // end of this cycle, so the costs and vectors are taken now.
  logic        left_counts;
  logic        up_counts;
  logic [12:0] left_cost;
  logic [12:0] up_cost;
  candidate_t  left_choice;
  candidate_t  up_choice;
  logic        cost_clk;

  clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (resolve_cost),
    .test_enable (scan_en),
    .gated_clk   (cost_clk)
  );

  // Each cost is sad + ~bias + 1 in 13 bits, by a prefix adder
  logic [12:0] left_difference;
  logic [12:0] up_difference;
  logic        unused_left_carry;
  logic        unused_up_carry;

  prefix_adder #(.WIDTH(13)) u_left_cost (
    .a         ({1'b0, left_sad}),
    .b         (~{1'b0, bias}),
    .carry_in  (1'b1),
    .sum       (left_difference),
    .carry_out (unused_left_carry)
  );

  prefix_adder #(.WIDTH(13)) u_up_cost (
    .a         ({1'b0, up_sad}),
    .b         (~{1'b0, bias}),
    .carry_in  (1'b1),
    .sum       (up_difference),
    .carry_out (unused_up_carry)
  );

  always_ff @(posedge cost_clk) begin
    left_counts <= left_exists && left_allowed;
    up_counts <= up_exists && up_allowed;
    left_cost <= left_difference;
    up_cost <= up_difference;
    left_choice <= left_vector;
    up_choice <= up_index;
  end

  // Compare the three entries
  // A key orders by signed cost and then by candidate index. Its sign bit
  // is inverted so that keys compare unsigned.
  logic [21:0] best_key;
  logic [21:0] left_key;
  logic [21:0] up_key;
  logic        left_wins;
  logic        up_wins;

  assign best_key = {1'b1, best.sad, best.index};
  assign left_key = {~left_cost[12], left_cost[11:0], left_choice};
  assign up_key = {~up_cost[12], up_cost[11:0], up_choice};

  // The three comparisons run side by side, each a prefix tree
  logic up_below_best;
  logic up_below_left;
  logic left_below_best;
  logic unused_up_best_equal;
  logic unused_up_left_equal;
  logic unused_left_best_equal;

  prefix_compare #(.WIDTH(22)) u_up_best (
    .a     (up_key),
    .b     (best_key),
    .less  (up_below_best),
    .equal (unused_up_best_equal)
  );

  prefix_compare #(.WIDTH(22)) u_up_left (
    .a     (up_key),
    .b     (left_key),
    .less  (up_below_left),
    .equal (unused_up_left_equal)
  );

  prefix_compare #(.WIDTH(22)) u_left_best (
    .a     (left_key),
    .b     (best_key),
    .less  (left_below_best),
    .equal (unused_left_best_equal)
  );

  assign up_wins = up_counts && up_below_best && (!left_counts || up_below_left);
  assign left_wins = left_counts && left_below_best;

  always_comb begin
    if (up_wins) begin
      result = up_choice;
    end else if (left_wins) begin
      result = left_choice;
    end else begin
      result = best.index;
    end
  end

endmodule
