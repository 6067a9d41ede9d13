// Coarse derotation of the four lanes of a word read from the buffer.
module cpr_derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  logic        rd_start,
  input  logic        rd_bank,
  input  logic [63:0] rd_word,
  input  logic [39:0] rd_coarse,
  input  logic [35:0] rd_sin,
  input  logic [35:0] rd_cos,
  output logic        derot_valid,
  output logic        derot_start,
  output logic        derot_bank,
  output logic [63:0] derot_word,
  output logic [39:0] derot_coarse
);

  // CLOCK GATE
  logic [2:0] valid_pipe;
  logic [2:0] start_pipe;
  logic [2:0] bank_pipe;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = rd_valid | (|valid_pipe) | rst;

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // FLAGS AND COARSE PHASES
  logic [2:0][39:0] coarse_pipe;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], rd_valid};
      start_pipe <= {start_pipe[1:0], rd_valid & rd_start};
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_pipe <= {bank_pipe[1:0], rd_bank};
    coarse_pipe <= {coarse_pipe[1:0], rd_coarse};
  end

  assign derot_valid = valid_pipe[2];
  assign derot_start = start_pipe[2];
  assign derot_bank = bank_pipe[2];
  assign derot_coarse = coarse_pipe[2];

  // LANE ROTATORS
  for (genvar k = 0; k < 4; k++) begin : g_lane
    cpr_rotator #(
      .SIGNS (1),
      .SPLIT (1)
    ) u_rotator (
      .clk       (gated_clk),
      .symbol    (rd_word[16*k+15:16*k]),
      .sin_value (rd_sin[9*k+8:9*k]),
      .cos_value (rd_cos[9*k+8:9*k]),
      .rotated   (derot_word[16*k+15:16*k])
    );
  end

endmodule
