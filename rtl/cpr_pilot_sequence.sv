// PRBS7 pilot signs, eight bits per pilot word, restarting at every block.
module cpr_pilot_sequence (
  input  logic       clk,
  input  logic       rst,
  input  logic       pilot,     // a pilot word is in the input register
  input  logic       restart,   // that word starts a block
  output logic [7:0] bits       // b0 to b7 of the word
);

  logic [6:0] state;           // after the previous pilot of the block
  logic [6:0] current;
  logic [6:0] next_state;

  assign current = restart ? 7'h7f : state;

  // EIGHT STEPS
  always_comb begin
    next_state = current;
    for (int step = 0; step < 8; step++) begin
      bits[step] = next_state[6] ^ next_state[5];
      next_state = {next_state[5:0], bits[step]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= 7'h7f;
    end else if (pilot) begin
      state <= next_state;
    end
  end

endmodule
