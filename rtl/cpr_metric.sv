// Distance-plus-prior metric of each test rotation, summed over the word.
module cpr_metric #(
  parameter int TEST_PHASES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      test_valid,
  input  logic                      test_start,
  input  logic                      test_bank,
  input  logic [TEST_PHASES*64-1:0] test_data,
  input  logic [1:0][31:0]          cfg_prior,
  output logic                      metric_valid,
  output logic                      metric_start,
  output logic                      metric_bank,
  output logic [TEST_PHASES*15-1:0] word_metric   // phase b at [15b+14:15b]
);

  localparam int SYMBOLS = TEST_PHASES * 4;

  // CLOCK GATE
  logic [3:0] valid_pipe;
  logic [3:0] start_pipe;
  logic [3:0] bank_pipe;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = test_valid | (|valid_pipe) | rst;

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
      valid_pipe <= {valid_pipe[2:0], test_valid};
      start_pipe <= {start_pipe[2:0], test_valid & test_start};
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_pipe <= {bank_pipe[2:0], test_bank};
  end

  assign metric_valid = valid_pipe[3];
  assign metric_start = start_pipe[3];
  assign metric_bank = bank_pipe[3];

  // DECISION AND ERRORS
  // Symbol n of the flattened array is lane n % 4 of phase n / 4. Axis 1 is I, axis 0 is Q.
  function automatic logic [1:0] amplitude_index(input logic signed [7:0] value);
    logic [7:0] magnitude;
    magnitude = value[7] ? 8'(-value) : value;
    return 2'(magnitude >= 8'd24) + 2'(magnitude >= 8'd48) + 2'(magnitude >= 8'd72);
  endfunction

  logic [SYMBOLS-1:0][1:0][1:0] amplitude;
  logic [SYMBOLS-1:0][1:0][5:0] distance;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_decide
    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic signed [7:0] value;
      logic [7:0]        magnitude;
      logic [1:0]        index;
      logic [7:0]        decision;

      assign value = test_data[16*n+8*axis+7:16*n+8*axis];
      assign magnitude = value[7] ? 8'(-value) : value;
      assign index = amplitude_index(value);
      assign decision = 8'd12 + 8'd24 * 8'(index);

      // Only the size of the error is kept, since the metric squares it.
      always_ff @(posedge gated_clk) begin
        amplitude[n][axis] <= index;
        distance[n][axis] <= (magnitude >= decision) ? 6'(magnitude - decision) : 6'(decision - magnitude);
      end
    end
  end

  // SQUARES AND PRIOR
  logic [31:0]              prior_table;
  logic [SYMBOLS-1:0][11:0] square_sum;
  logic [SYMBOLS-1:0][8:0]  prior_sum;

  assign prior_table = cfg_prior[bank_pipe[0]];

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_square
    logic [7:0] prior_i;
    logic [7:0] prior_q;

    assign prior_i = prior_table[8*amplitude[n][1]+:8];
    assign prior_q = prior_table[8*amplitude[n][0]+:8];

    always_ff @(posedge gated_clk) begin
      square_sum[n] <= 12'(distance[n][1]) * 12'(distance[n][1]) + 12'(distance[n][0]) * 12'(distance[n][0]);
      prior_sum[n] <= 9'(prior_i) + 9'(prior_q);
    end
  end

  // SYMBOL SUM
  logic [SYMBOLS-1:0][12:0] symbol_metric;

  for (genvar n = 0; n < SYMBOLS; n++) begin : g_symbol
    always_ff @(posedge gated_clk) begin
      symbol_metric[n] <= 13'(square_sum[n]) + 13'(prior_sum[n]);
    end
  end

  // WORD SUM
  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_word
    always_ff @(posedge gated_clk) begin
      word_metric[15*b+14:15*b] <= 15'(symbol_metric[4*b]) + 15'(symbol_metric[4*b+1])
                                 + 15'(symbol_metric[4*b+2]) + 15'(symbol_metric[4*b+3]);
    end
  end

endmodule
