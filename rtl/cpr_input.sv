// Input port registers, block position and pilot flag.
module cpr_input (
  input  logic            clk,
  input  logic            rst,
  input  logic            sym_in_valid,
  input  logic            sym_in_start,
  input  logic [63:0]     sym_in_data,
  input  logic [1:0][2:0] cfg_spacing,
  input  logic            cfg_start_bank,
  output logic            start_accepted,   // a start word is taken on this edge
  output logic            in_valid,         // the registered word belongs to a block
  output logic            in_start,
  output logic            in_pilot,
  output logic            in_bank,
  output logic [63:0]     in_data,
  output logic            block_end,        // the block of the previous word has ended
  output logic            evt_short_block
);

  logic [7:0] position;        // block position of the registered word, modulo 256
  logic [7:0] next_position;
  logic [7:0] spacing_mask;
  logic       port_word;
  logic       port_start;
  logic       orphan;
  logic       ending;
  logic       malformed;

  // PORT DECODE
  assign port_word = sym_in_valid & ~rst;
  assign port_start = port_word & sym_in_start;
  assign orphan = port_word & ~sym_in_start & ~in_valid;
  assign ending = in_valid & (~port_word | sym_in_start);
  assign start_accepted = port_start;

  // PILOT POSITION
  assign next_position = position + 8'd1;
  assign spacing_mask = (8'd8 << cfg_spacing[in_bank]) - 8'd1;

  // A block is well formed when its last word is a pilot other than its first.
  assign malformed = ~(in_pilot & ~in_start);

  always_ff @(posedge clk) begin
    if (port_word) begin
      in_data <= sym_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_pilot <= 1'b0;
      in_bank <= 1'b0;
      position <= '0;
      block_end <= 1'b0;
      evt_short_block <= 1'b0;
    end else begin
      block_end <= ending;
      evt_short_block <= orphan | (ending & malformed);
      in_start <= port_start;

      if (port_start) begin
        in_valid <= 1'b1;
        in_pilot <= 1'b1;
        in_bank <= cfg_start_bank;
        position <= '0;
      end else if (port_word && in_valid) begin
        in_pilot <= (next_position & spacing_mask) == 8'd0;
        position <= next_position;
      end else begin
        in_valid <= 1'b0;
        in_pilot <= 1'b0;
      end
    end
  end

endmodule
