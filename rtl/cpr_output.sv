// Output rotation by the selected test phase, quadrant turn and port registers.
module cpr_output #(
  parameter int TEST_PHASES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          rd_valid,
  input  logic                          rd_start,
  input  logic                          rd_bank,
  input  logic [63:0]                   derot_word,
  input  logic [39:0]                   derot_coarse,
  input  logic [3:0]                    select_index,
  input  logic [9:0]                    residual,
  input  logic [1:0]                    quadrant,
  input  logic [1:0][TEST_PHASES*9-1:0] cfg_tsin,
  input  logic [1:0][TEST_PHASES*9-1:0] cfg_tcos,
  output logic                          sym_out_valid,
  output logic                          sym_out_start,
  output logic [63:0]                   sym_out_data,
  output logic [39:0]                   sym_out_phase,
  output logic                          out_bank,
  output logic                          refine_idle
);

  // Stage n of a pipe holds the word that was read n cycles earlier.
  localparam int LATENCY = 22;

  // CLOCK GATE
  logic [LATENCY:1] valid_pipe;
  logic [LATENCY:1] start_pipe;
  logic [LATENCY:1] bank_pipe;
  logic             gate_enable;
  logic             gated_clk;

  assign gate_enable = rd_valid | (|valid_pipe) | rst;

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
      bank_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], rd_valid};
      start_pipe <= {start_pipe[LATENCY-1:1], rd_valid & rd_start};
      bank_pipe <= {bank_pipe[LATENCY-1:1], rd_bank};
    end
  end

  assign sym_out_valid = valid_pipe[LATENCY];
  assign sym_out_start = start_pipe[LATENCY];
  assign out_bank = bank_pipe[LATENCY];
  assign refine_idle = !(rd_valid | (|valid_pipe));

  // HELD WORD AND COARSE PHASES
  logic [18:4][63:0] word_pipe;
  logic [17:4][39:0] coarse_pipe;

  always_ff @(posedge gated_clk) begin
    word_pipe <= {word_pipe[17:4], derot_word};
    coarse_pipe <= {coarse_pipe[16:4], derot_coarse};
  end

  // SELECTED SINE AND COSINE
  logic [8:0]       select_sin;
  logic [8:0]       select_cos;
  logic [3:0][8:0]  lane_sin;
  logic [3:0][8:0]  lane_cos;

  always_comb begin
    select_sin = '0;
    select_cos = '0;
    for (int b = 0; b < TEST_PHASES; b++) begin
      if (select_index == 4'(b)) begin
        select_sin = cfg_tsin[bank_pipe[17]][9*b+:9];
        select_cos = cfg_tcos[bank_pipe[17]][9*b+:9];
      end
    end
  end

  // One copy per lane, because each drives the partial products of four half multipliers.
  always_ff @(posedge gated_clk) begin
    lane_sin <= {4{select_sin}};
    lane_cos <= {4{select_cos}};
  end

  // PHASE SUM AND QUADRANT
  // The phase sum is taken in the unwrap cycle, straight from the loop's residual.
  logic [21:18][39:0]     phase_pipe;
  logic [21:18][3:0][1:0] quadrant_pipe;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      phase_pipe[18][10*k+:10] <= coarse_pipe[17][10*k+:10] + residual;
    end
    phase_pipe[21:19] <= phase_pipe[20:18];
    quadrant_pipe <= {quadrant_pipe[20:18], {4{quadrant}}};
  end

  // OUTPUT ROTATION
  // Each table value is cut into a signed upper part and an unsigned lower nibble, and
  // the halves of a product are joined one cycle later. Product order: i * COS, q * SIN,
  // q * COS, i * SIN.
  logic [3:0][17:0] sum_i;
  logic [3:0][17:0] sum_q;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic signed [7:0] symbol_i;
    logic signed [7:0] symbol_q;
    logic signed [4:0] cos_upper;
    logic signed [4:0] cos_lower;
    logic signed [4:0] sin_upper;
    logic signed [4:0] sin_lower;
    logic [3:0][12:0]  upper;
    logic [3:0][11:0]  lower;
    logic [3:0][16:0]  product;

    assign symbol_i = word_pipe[18][16*k+15:16*k+8];
    assign symbol_q = word_pipe[18][16*k+7:16*k];
    assign cos_upper = lane_cos[k][8:4];
    assign cos_lower = {1'b0, lane_cos[k][3:0]};
    assign sin_upper = lane_sin[k][8:4];
    assign sin_lower = {1'b0, lane_sin[k][3:0]};

    always_ff @(posedge gated_clk) begin
      upper[0] <= 13'(symbol_i) * 13'(cos_upper);
      upper[1] <= 13'(symbol_q) * 13'(sin_upper);
      upper[2] <= 13'(symbol_q) * 13'(cos_upper);
      upper[3] <= 13'(symbol_i) * 13'(sin_upper);
      lower[0] <= 12'(symbol_i) * 12'(cos_lower);
      lower[1] <= 12'(symbol_q) * 12'(sin_lower);
      lower[2] <= 12'(symbol_q) * 12'(cos_lower);
      lower[3] <= 12'(symbol_i) * 12'(sin_lower);
    end

    always_ff @(posedge gated_clk) begin
      for (int n = 0; n < 4; n++) begin
        product[n] <= 17'($signed(upper[n])) * 17'sd16 + 17'($signed(lower[n]));
      end
    end

    always_ff @(posedge gated_clk) begin
      sum_i[k] <= 18'($signed(product[0])) + 18'($signed(product[1]));
      sum_q[k] <= 18'($signed(product[2])) - 18'($signed(product[3]));
    end
  end

  // ROUNDING AND QUADRANT TURN
  // Each quarter turn maps (i, q) to (q, -i) with a saturated negation. The turn is
  // folded into the rounding: a negated axis is rounded from the negated sum, which
  // gives the same value because rounding is symmetric, and is clamped at -127 instead
  // of -128. Three turns negate I twice, so that axis is clamped at -127 as well.
  function automatic logic [7:0] round_turn(input logic [17:0] value, input logic negate,
                                            input logic symmetric);
    logic signed [18:0] turned;
    logic signed [18:0] biased;
    logic signed [10:0] rounded;
    turned = negate ? -19'($signed(value)) : 19'($signed(value));
    // Ties go away from zero, so a negative value is biased by one less.
    biased = turned + 19'sd127 + 19'(!turned[18]);
    rounded = 11'(biased >>> 8);
    if (rounded > 11'sd127) begin
      return 8'h7f;
    end
    if (symmetric && rounded < -11'sd127) begin
      return 8'h81;
    end
    if (rounded < -11'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_turn
    logic [1:0]  turns;
    logic [17:0] source_i;
    logic [17:0] source_q;

    assign turns = quadrant_pipe[21][k];
    assign source_i = turns[0] ? sum_q[k] : sum_i[k];
    assign source_q = turns[0] ? sum_i[k] : sum_q[k];

    always_ff @(posedge gated_clk) begin
      sym_out_data[16*k+15:16*k+8] <= round_turn(source_i, turns[1], turns[1]);
      sym_out_data[16*k+7:16*k] <= round_turn(source_q, ^turns, |turns);
      sym_out_phase[10*k+9:10*k] <= phase_pipe[21][10*k+9:10*k];
    end
  end

endmodule
