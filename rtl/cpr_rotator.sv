// Derotation of one symbol by one phase in three register stages.
module cpr_rotator #(
  parameter int SIGNS = 1,  // 2 adds the rotation by the negated phase on the same products
  parameter int SPLIT = 0   // 1 registers each product as two partial products
) (
  input  logic                clk,
  input  logic [15:0]         symbol,     // I at [15:8], Q at [7:0]
  input  logic signed [8:0]   sin_value,
  input  logic signed [8:0]   cos_value,
  output logic [SIGNS*16-1:0] rotated     // by +p at [15:0], by -p at [31:16]
);

  logic signed [7:0] symbol_i;
  logic signed [7:0] symbol_q;

  assign symbol_i = symbol[15:8];
  assign symbol_q = symbol[7:0];

  // PRODUCTS
  // Order: i * COS, q * SIN, q * COS, i * SIN.
  logic [3:0][16:0] product;

  if (SPLIT == 0) begin : g_whole
    always_ff @(posedge clk) begin
      product[0] <= 17'(symbol_i) * 17'(cos_value);
      product[1] <= 17'(symbol_q) * 17'(sin_value);
      product[2] <= 17'(symbol_q) * 17'(cos_value);
      product[3] <= 17'(symbol_i) * 17'(sin_value);
    end
  end else begin : g_split
    // The table value is cut into a signed upper part and an unsigned lower nibble, so
    // that the read stage holds only half of each multiply behind the SRAM access.
    logic signed [4:0] cos_upper;
    logic signed [4:0] cos_lower;
    logic signed [4:0] sin_upper;
    logic signed [4:0] sin_lower;
    logic [3:0][12:0]  upper;
    logic [3:0][11:0]  lower;

    assign cos_upper = cos_value[8:4];
    assign cos_lower = {1'b0, cos_value[3:0]};
    assign sin_upper = sin_value[8:4];
    assign sin_lower = {1'b0, sin_value[3:0]};

    always_ff @(posedge clk) begin
      upper[0] <= 13'(symbol_i) * 13'(cos_upper);
      upper[1] <= 13'(symbol_q) * 13'(sin_upper);
      upper[2] <= 13'(symbol_q) * 13'(cos_upper);
      upper[3] <= 13'(symbol_i) * 13'(sin_upper);
      lower[0] <= 12'(symbol_i) * 12'(cos_lower);
      lower[1] <= 12'(symbol_q) * 12'(sin_lower);
      lower[2] <= 12'(symbol_q) * 12'(cos_lower);
      lower[3] <= 12'(symbol_i) * 12'(sin_lower);
    end

    for (genvar n = 0; n < 4; n++) begin : g_join
      assign product[n] = 17'($signed(upper[n])) * 17'sd16 + 17'($signed(lower[n]));
    end
  end

  // SUMS
  logic [SIGNS-1:0][17:0] sum_i;
  logic [SIGNS-1:0][17:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i[0] <= 18'($signed(product[0])) + 18'($signed(product[1]));
    sum_q[0] <= 18'($signed(product[2])) - 18'($signed(product[3]));
  end

  if (SIGNS == 2) begin : g_mirror
    always_ff @(posedge clk) begin
      sum_i[1] <= 18'($signed(product[0])) - 18'($signed(product[1]));
      sum_q[1] <= 18'($signed(product[2])) + 18'($signed(product[3]));
    end
  end

  // ROUNDING AND SATURATION
  function automatic logic [7:0] round_saturate(input logic signed [17:0] value);
    logic signed [17:0] biased;
    logic signed [9:0]  rounded;
    // Ties go away from zero, so a negative value is biased by one less.
    biased = value + 18'sd127 + 18'(!value[17]);
    rounded = 10'(biased >>> 8);
    if (rounded > 10'sd127) begin
      return 8'h7f;
    end
    if (rounded < -10'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  for (genvar s = 0; s < SIGNS; s++) begin : g_round
    always_ff @(posedge clk) begin
      rotated[16*s+15:16*s+8] <= round_saturate(sum_i[s]);
      rotated[16*s+7:16*s] <= round_saturate(sum_q[s]);
    end
  end

endmodule
