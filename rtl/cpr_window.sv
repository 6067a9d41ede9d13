// Centred running window sum of the word metrics for each test phase.
module cpr_window #(
  parameter int TEST_PHASES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      metric_valid,
  input  logic                      metric_start,
  input  logic                      metric_bank,
  input  logic [TEST_PHASES*15-1:0] word_metric,
  input  logic [1:0][2:0]           cfg_window,
  output logic                      window_valid,
  output logic                      window_start,
  output logic                      window_bank,
  output logic [TEST_PHASES*18-1:0] window_sum    // phase b at [18b+17:18b]
);

  // Position 0 is the word at the inputs and position j the word j cycles older. A word
  // enters the accumulator of its parity at position 4 - floor(W / 2), so that its sum
  // is complete when it reaches position 5, and leaves W positions later.
  localparam int DEPTH = 8;

  // CLOCK GATE
  logic [DEPTH:1] line_valid;
  logic           gate_enable;
  logic           gated_clk;

  assign gate_enable = metric_valid | (|line_valid) | rst;

  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // BLOCK PARITY
  // The parity flips only after a block of at least 9 words. A block after a shorter
  // one takes the same parity and so reuses and clears that block's accumulator.
  logic [3:0] block_length;
  logic       block_parity;
  logic       entry_parity;

  assign entry_parity = block_parity ^ (metric_start & (block_length >= 4'd9));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      block_length <= '0;
      block_parity <= 1'b0;
    end else if (metric_valid) begin
      block_parity <= entry_parity;
      if (metric_start) begin
        block_length <= 4'd1;
      end else if (block_length < 4'd9) begin
        block_length <= block_length + 4'd1;
      end
    end
  end

  // DELAY LINE
  logic [DEPTH:0]                              position_valid;
  logic [DEPTH:0]                              position_parity;
  logic [DEPTH:0]                              position_counted;
  logic [4:0]                                  position_start;
  logic [4:0]                                  position_bank;
  logic [DEPTH:0][TEST_PHASES-1:0][14:0]       position_metric;
  logic [DEPTH:1]                              line_parity;
  logic [DEPTH:1]                              line_counted;
  logic [5:1]                                  line_start;
  logic [5:1]                                  line_bank;
  logic [DEPTH:1][TEST_PHASES-1:0][14:0]       line_metric;
  logic [DEPTH-1:0]                            counted_next;

  assign position_valid = {line_valid, metric_valid};
  assign position_parity = {line_parity, entry_parity};
  assign position_counted = {line_counted, 1'b0};
  assign position_start = {line_start[4:1], metric_valid & metric_start};
  assign position_bank = {line_bank[4:1], metric_bank};
  assign position_metric = {line_metric, word_metric};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      line_valid <= '0;
      line_counted <= '0;
      line_parity <= '0;
      line_start <= '0;
    end else begin
      line_valid <= position_valid[DEPTH-1:0];
      line_counted <= counted_next;
      line_parity <= position_parity[DEPTH-1:0];
      line_start <= position_start[4:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    line_bank <= position_bank[4:0];
    line_metric <= position_metric[DEPTH-1:0];
  end

  // BLOCK STARTS
  // A start claims the accumulator of its parity at its own entry position. A short
  // block with a larger W can reach its entry position after the next block, so a
  // claim is taken only from a start younger than the owner's, and the youngest wins.
  function automatic logic [3:0] window_length(input logic [1:0][2:0] window, input logic bank);
    return 4'(window[bank]) + 4'd1;
  endfunction

  logic [4:0]      claims_here;
  logic [1:0]      claim;
  logic [1:0][2:0] claim_position;
  logic [1:0]      claim_bank;     // bank of the claiming start
  logic [1:0][2:0] owner_start;  // position of the owner's start word, 7 once past the taps

  for (genvar j = 0; j <= 4; j++) begin : g_claim
    assign claims_here[j] = position_start[j]
                          & (3'd4 - 3'(window_length(cfg_window, position_bank[j]) >> 1) == 3'(j));
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      claim[p] = 1'b0;
      claim_position[p] = '0;
      claim_bank[p] = 1'b0;
      for (int j = 4; j >= 0; j--) begin
        if (claims_here[j] && position_parity[j] == 1'(p) && 3'(j) < owner_start[p]) begin
          claim[p] = 1'b1;
          claim_position[p] = 3'(j);
          claim_bank[p] = position_bank[j];
        end
      end
    end
  end

  // ACCUMULATORS
  logic [1:0][2:0]                   owner_enter;
  logic [1:0][3:0]                   owner_leave;
  logic [1:0][2:0]                   enter_position;
  logic [1:0]                        enter_ok;
  logic [1:0]                        leave_ok;
  logic [1:0][TEST_PHASES-1:0][17:0] accumulator;

  // LEAVING WORD
  // owner_leave is 5 to 8 in use, but its four bits reach 15. Positions past the last read as
  // empty words, so that no value of the register selects an undefined one.
  localparam int LEAVE_SLOTS = 16;

  logic [LEAVE_SLOTS-1:0]                        leave_valid;
  logic [LEAVE_SLOTS-1:0]                        leave_counted;
  logic [LEAVE_SLOTS-1:0]                        leave_parity;
  logic [LEAVE_SLOTS-1:0][TEST_PHASES-1:0][14:0] leave_metric;

  assign leave_valid[DEPTH:0] = position_valid;
  assign leave_counted[DEPTH:0] = position_counted;
  assign leave_parity[DEPTH:0] = position_parity;
  assign leave_metric[DEPTH:0] = position_metric;
  assign leave_valid[LEAVE_SLOTS-1:DEPTH+1] = '0;
  assign leave_counted[LEAVE_SLOTS-1:DEPTH+1] = '0;
  assign leave_parity[LEAVE_SLOTS-1:DEPTH+1] = '0;
  assign leave_metric[LEAVE_SLOTS-1:DEPTH+1] = '0;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign enter_position[p] = claim[p] ? claim_position[p] : owner_enter[p];
    assign enter_ok[p] = position_valid[4'(enter_position[p])] & (position_parity[4'(enter_position[p])] == 1'(p));
    assign leave_ok[p] = !claim[p] & leave_valid[owner_leave[p]] & leave_counted[owner_leave[p]]
                       & (leave_parity[owner_leave[p]] == 1'(p));

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        owner_enter[p] <= 3'd4;
        owner_leave[p] <= 4'd5;
        owner_start[p] <= 3'd7;
      end else if (claim[p]) begin
        owner_enter[p] <= claim_position[p];
        owner_leave[p] <= 4'(claim_position[p]) + window_length(cfg_window, claim_bank[p]);
        owner_start[p] <= claim_position[p] + 3'd1;
      end else if (owner_start[p] != 3'd7) begin
        owner_start[p] <= owner_start[p] + 3'd1;
      end
    end

    for (genvar b = 0; b < TEST_PHASES; b++) begin : g_phase
      logic [17:0] kept;
      logic [17:0] entering;
      logic [17:0] leaving;

      assign kept = claim[p] ? 18'd0 : accumulator[p][b];
      assign entering = enter_ok[p] ? 18'(position_metric[enter_position[p]][b]) : 18'd0;
      assign leaving = leave_ok[p] ? 18'(leave_metric[owner_leave[p]][b]) : 18'd0;

      always_ff @(posedge gated_clk) begin
        if (rst) begin
          accumulator[p][b] <= '0;
        end else begin
          accumulator[p][b] <= kept + entering - leaving;
        end
      end
    end
  end

  // COUNTED WORDS
  // A word is counted once it has entered its accumulator, and only counted words
  // leave it. A claim uncounts every older word of its parity, so the words of a
  // short block are never subtracted from the block that reuses its accumulator.
  for (genvar j = 0; j < DEPTH; j++) begin : g_counted
    logic parity;
    assign parity = position_parity[j];
    assign counted_next[j] = claim[parity]
                           ? (position_valid[j] & (claim_position[parity] == 3'(j)))
                           : (position_counted[j] | (position_valid[j] & (owner_enter[parity] == 3'(j))));
  end

  // OUTPUT
  assign window_valid = line_valid[5];
  assign window_start = line_start[5];
  assign window_bank = line_bank[5];

  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_sum
    assign window_sum[18*b+17:18*b] = accumulator[line_parity[5]][b];
  end

endmodule
