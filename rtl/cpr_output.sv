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
  input  logic [39:0]                   residual,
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
  logic [21:4][39:0] coarse_pipe;

  always_ff @(posedge gated_clk) begin
    word_pipe <= {word_pipe[17:4], derot_word};
    coarse_pipe <= {coarse_pipe[20:4], derot_coarse};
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

  // One copy per lane, because each drives the partial products of two multipliers.
  always_ff @(posedge gated_clk) begin
    lane_sin <= {4{select_sin}};
    lane_cos <= {4{select_cos}};
  end

  // RESIDUAL AND QUADRANT
  logic [21:19][39:0]     residual_pipe;
  logic [21:19][3:0][1:0] quadrant_pipe;

  always_ff @(posedge gated_clk) begin
    residual_pipe <= {residual_pipe[20:19], residual};
    quadrant_pipe <= {quadrant_pipe[20:19], {4{quadrant}}};
  end

  // OUTPUT ROTATION
  logic [63:0] rotated;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    cpr_rotator #(
      .SIGNS (1)
    ) u_rotator (
      .clk       (gated_clk),
      .symbol    (word_pipe[18][16*k+15:16*k]),
      .sin_value (lane_sin[k]),
      .cos_value (lane_cos[k]),
      .rotated   (rotated[16*k+15:16*k])
    );
  end

  // QUADRANT TURN AND PHASE SUM
  // Each quarter turn maps (i, q) to (q, -i) with a saturated negation, so three turns
  // negate I twice and return -127 for -128.
  function automatic logic [7:0] negate(input logic [7:0] value);
    return (value == 8'h80) ? 8'h7f : 8'(-value);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_turn
    logic [7:0]  lane_i;
    logic [7:0]  lane_q;
    logic [15:0] turned;

    assign lane_i = rotated[16*k+15:16*k+8];
    assign lane_q = rotated[16*k+7:16*k];

    always_comb begin
      case (quadrant_pipe[21][k])
        2'd0: turned = {lane_i, lane_q};
        2'd1: turned = {lane_q, negate(lane_i)};
        2'd2: turned = {negate(lane_i), negate(lane_q)};
        default: turned = {negate(lane_q), negate(negate(lane_i))};
      endcase
    end

    always_ff @(posedge gated_clk) begin
      sym_out_data[16*k+15:16*k] <= turned;
      sym_out_phase[10*k+9:10*k] <= coarse_pipe[21][10*k+9:10*k] + residual_pipe[21][10*k+9:10*k];
    end
  end

endmodule
