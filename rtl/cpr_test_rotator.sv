// Rotation of every lane by each of the test phases.
module cpr_test_rotator #(
  parameter int TEST_PHASES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic                          in_start,
  input  logic                          in_bank,
  input  logic [63:0]                   in_word,
  input  logic [1:0][TEST_PHASES*9-1:0] cfg_tsin,
  input  logic [1:0][TEST_PHASES*9-1:0] cfg_tcos,
  output logic                          test_valid,
  output logic                          test_start,
  output logic                          test_bank,
  output logic [TEST_PHASES*64-1:0]     test_data   // phase b at [64b+63:64b]
);

  localparam int CENTRE = TEST_PHASES / 2;

  // CLOCK GATE
  logic [2:0] valid_pipe;
  logic [2:0] start_pipe;
  logic [2:0] bank_pipe;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = in_valid | (|valid_pipe) | rst;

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
      valid_pipe <= {valid_pipe[1:0], in_valid};
      start_pipe <= {start_pipe[1:0], in_valid & in_start};
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_pipe <= {bank_pipe[1:0], in_bank};
  end

  assign test_valid = valid_pipe[2];
  assign test_start = start_pipe[2];
  assign test_bank = bank_pipe[2];

  // CENTRE PHASE
  // Test phase CENTRE is phase 0, and a rotation by 0 returns every 8-bit symbol
  // unchanged (COS is 255 and SIN is 0), so the word is only delayed.
  logic [2:0][63:0] centre_pipe;

  always_ff @(posedge gated_clk) begin
    centre_pipe <= {centre_pipe[1:0], in_word};
  end

  assign test_data[64*CENTRE+63:64*CENTRE] = centre_pipe[2];

  // PAIRED PHASES
  // Phases CENTRE - m and CENTRE + m are -m*s and +m*s. The sine table is odd and the
  // cosine table even for phases within a quarter turn, so both rotations share the
  // products of phase CENTRE - m.
  for (genvar m = 1; m <= CENTRE; m++) begin : g_offset
    localparam int NEGATIVE = CENTRE - m;
    localparam int POSITIVE = CENTRE + m;
    localparam int SIGNS = (POSITIVE < TEST_PHASES) ? 2 : 1;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      logic [8:0]         sin_value;
      logic [8:0]         cos_value;
      logic [SIGNS*16-1:0] rotated;

      assign sin_value = cfg_tsin[in_bank][9*NEGATIVE+8:9*NEGATIVE];
      assign cos_value = cfg_tcos[in_bank][9*NEGATIVE+8:9*NEGATIVE];

      cpr_rotator #(
        .SIGNS (SIGNS)
      ) u_rotator (
        .clk       (gated_clk),
        .symbol    (in_word[16*k+15:16*k]),
        .sin_value (sin_value),
        .cos_value (cos_value),
        .rotated   (rotated)
      );

      assign test_data[64*NEGATIVE+16*k+15:64*NEGATIVE+16*k] = rotated[15:0];

      if (SIGNS == 2) begin : g_positive
        assign test_data[64*POSITIVE+16*k+15:64*POSITIVE+16*k] = rotated[31:16];
      end
    end
  end

endmodule
