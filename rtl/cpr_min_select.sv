// Minimum select over the window sums and the quadrant unwrap.
module cpr_min_select #(
  parameter int TEST_PHASES = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           window_valid,
  input  logic                           window_start,
  input  logic                           window_bank,
  input  logic [TEST_PHASES*18-1:0]      window_sum,
  input  logic [1:0][TEST_PHASES*10-1:0] cfg_theta,
  output logic [3:0]                     select_index,  // b*, unregistered
  output logic [9:0]                     residual,      // r(w), unregistered
  output logic [1:0]                     quadrant       // q(w), unregistered
);

  function automatic int level_width(input int level);
    int width;
    width = TEST_PHASES;
    for (int l = 0; l < level; l++) begin
      width = (width + 1) / 2;
    end
    return width;
  endfunction

  localparam int LEVELS = $clog2(TEST_PHASES);
  localparam int FIRST_LEVELS = LEVELS / 2;  // compare levels before the stage register

  // CLOCK GATE
  logic [1:0] valid_pipe;
  logic [1:0] start_pipe;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = window_valid | (|valid_pipe) | rst;

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // FLAGS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], window_valid};
      start_pipe <= {start_pipe[0], window_valid & window_start};
    end
  end

  // COMPARE TREE
  // The lower indices sit on the left of every compare, and the right side wins
  // only when strictly smaller, so the lowest index wins a tie.
  typedef struct packed {
    logic [17:0] sum;
    logic [3:0]  index;
    logic [9:0]  theta;
  } candidate_t;

  typedef struct packed {
    logic [3:0] index;
    logic [9:0] theta;
  } choice_t;

  localparam int STAGE_WIDTH = level_width(FIRST_LEVELS);

  candidate_t [TEST_PHASES-1:0] leaf;
  candidate_t [TEST_PHASES-1:0] first_tree;
  candidate_t [STAGE_WIDTH-1:0] stage_node;
  candidate_t [STAGE_WIDTH-1:0] second_tree;

  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_leaf
    assign leaf[b].sum = window_sum[18*b+17:18*b];
    assign leaf[b].index = 4'(b);
    assign leaf[b].theta = cfg_theta[window_bank][10*b+9:10*b];
  end

  // Each level writes node n from nodes 2n and 2n + 1 in place, so every read comes
  // before the write that would replace it.
  always_comb begin
    int width;
    first_tree = leaf;
    width = TEST_PHASES;
    for (int l = 0; l < FIRST_LEVELS; l++) begin
      for (int n = 0; n < (width + 1) / 2; n++) begin
        if (2 * n + 1 < width && first_tree[2*n+1].sum < first_tree[2*n].sum) begin
          first_tree[n] = first_tree[2*n+1];
        end else begin
          first_tree[n] = first_tree[2*n];
        end
      end
      width = (width + 1) / 2;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_node <= first_tree[STAGE_WIDTH-1:0];
  end

  // Every level but the last, which always has exactly two nodes.
  always_comb begin
    int width;
    second_tree = stage_node;
    width = STAGE_WIDTH;
    for (int l = FIRST_LEVELS; l < LEVELS - 1; l++) begin
      for (int n = 0; n < (width + 1) / 2; n++) begin
        if (2 * n + 1 < width && second_tree[2*n+1].sum < second_tree[2*n].sum) begin
          second_tree[n] = second_tree[2*n+1];
        end else begin
          second_tree[n] = second_tree[2*n];
        end
      end
      width = (width + 1) / 2;
    end
  end

  // FINAL PICK
  // The last compare is cut at bit 9. Its halves are registered with the two choices and
  // joined in the unwrap cycle, in front of the pick and the loop.
  choice_t [1:0] final_choice;
  logic          upper_less;
  logic          upper_equal;
  logic          lower_less;
  logic          final_right;
  logic [9:0]    theta_star;

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 2; n++) begin
      final_choice[n].index <= second_tree[n].index;
      final_choice[n].theta <= second_tree[n].theta;
    end
    upper_less <= second_tree[1].sum[17:9] < second_tree[0].sum[17:9];
    upper_equal <= second_tree[1].sum[17:9] == second_tree[0].sum[17:9];
    lower_less <= second_tree[1].sum[8:0] < second_tree[0].sum[8:0];
  end

  assign final_right = upper_less | (upper_equal & lower_less);
  assign theta_star = final_right ? final_choice[1].theta : final_choice[0].theta;
  assign select_index = final_right ? final_choice[1].index : final_choice[0].index;

  // QUADRANT UNWRAP
  // The residual is taken as theta* minus k quarter turns, with k the nearest quarter
  // turn of theta* - p. The loop register updates in every cycle, because inside a
  // well-formed block the word one cycle older is always the word before.
  logic [9:0] previous_residual;
  logic [9:0] previous;
  logic [1:0] turns;

  assign previous = start_pipe[1] ? 10'd0 : previous_residual;
  assign turns = 2'((theta_star + 10'd128 - previous) >> 8);
  assign residual = {theta_star[9:8] - turns, theta_star[7:0]};
  assign quadrant = 2'd0 - turns;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      previous_residual <= '0;
    end else begin
      previous_residual <= residual;
    end
  end

endmodule
