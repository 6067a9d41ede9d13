// Vectoring CORDIC giving the 10-bit angle of a correlator sum.
module cpr_atan (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [11:0] x,
  input  logic [11:0] y,
  input  logic [4:0]  in_tag,
  output logic        out_valid,
  output logic [4:0]  out_tag,
  output logic [9:0]  phase,
  output logic        busy
);

  localparam int STAGES = 5;

  // ANGLE TABLE
  function automatic logic [13:0] angle(input int step);
    case (step)
      0:       angle = 14'd2048;
      1:       angle = 14'd1209;
      2:       angle = 14'd639;
      3:       angle = 14'd324;
      4:       angle = 14'd163;
      5:       angle = 14'd81;
      6:       angle = 14'd41;
      7:       angle = 14'd20;
      8:       angle = 14'd10;
      default: angle = 14'd5;
    endcase
  endfunction

  logic [STAGES-1:0]             valid;
  logic [STAGES-1:0][13:0]       x_stage;
  logic [STAGES-1:0][13:0]       y_stage;
  logic [STAGES-1:0][13:0]       z_stage;
  logic [STAGES-1:0][4:0]        tag_stage;
  logic [STAGES-1:0][13:0]       x_next;
  logic [STAGES-1:0][13:0]       y_next;
  logic [STAGES-1:0][13:0]       z_next;

  // LEFT HALF-PLANE FOLD
  // The angle starts at 8 (or 8192 + 8) so that the final rounding is a plain
  // truncation of z.
  logic signed [13:0] x_start;
  logic signed [13:0] y_start;
  logic        [13:0] z_start;

  always_comb begin
    if (x[11]) begin
      x_start = -14'($signed(x));
      y_start = -14'($signed(y));
      z_start = 14'd8200;
    end else begin
      x_start = 14'($signed(x));
      y_start = 14'($signed(y));
      z_start = 14'd8;
    end
  end

  // ITERATIONS, TWO PER STAGE
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      logic signed [13:0] x_work;
      logic signed [13:0] y_work;
      logic        [13:0] z_work;
      logic signed [13:0] x_shift;
      logic signed [13:0] y_shift;

      if (stage == 0) begin
        x_work = x_start;
        y_work = y_start;
        z_work = z_start;
      end else begin
        x_work = x_stage[stage-1];
        y_work = y_stage[stage-1];
        z_work = z_stage[stage-1];
      end

      for (int half = 0; half < 2; half++) begin
        x_shift = x_work >>> (2 * stage + half);
        y_shift = y_work >>> (2 * stage + half);
        if (!y_work[13]) begin
          x_work = x_work + y_shift;
          y_work = y_work - x_shift;
          z_work = z_work + angle(2 * stage + half);
        end else begin
          x_work = x_work - y_shift;
          y_work = y_work + x_shift;
          z_work = z_work - angle(2 * stage + half);
        end
      end

      x_next[stage] = x_work;
      y_next[stage] = y_work;
      z_next[stage] = z_work;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    x_stage <= x_next;
    y_stage <= y_next;
    z_stage <= z_next;
    tag_stage <= {tag_stage[STAGES-2:0], in_tag};
  end

  assign out_valid = valid[STAGES-1];
  assign out_tag = tag_stage[STAGES-1];
  assign busy = |valid;
  assign phase = z_stage[STAGES-1][13:4];

endmodule
