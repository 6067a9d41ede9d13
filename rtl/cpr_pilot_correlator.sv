// Pilot correlator: QPSK removal, lane sums and their angle.
module cpr_pilot_correlator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        pilot,         // pilot word in the input register
  input  logic        pilot_start,   // it is the first word of its block
  input  logic        accept,        // the queue has taken it
  input  logic [4:0]  index,         // queue entry that it was given
  input  logic [63:0] data,
  output logic        phase_valid,
  output logic [4:0]  phase_index,
  output logic [9:0]  phase
);

  logic       gated_clk;
  logic       measure;
  logic       atan_busy;
  logic [7:0] signs;

  // CLOCK GATE
  logic gate_enable;

  assign gate_enable = pilot | measure | atan_busy | rst;

  cpr_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // PILOT SIGNS
  cpr_pilot_sequence u_sequence (
    .clk     (gated_clk),
    .rst     (rst),
    .pilot   (pilot),
    .restart (pilot_start),
    .bits    (signs)
  );

  // QPSK REMOVAL AND SUMS
  logic signed [11:0] x_sum;
  logic signed [11:0] y_sum;

  always_comb begin
    x_sum = '0;
    y_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [11:0] i_value;
      logic signed [11:0] q_value;
      i_value = 12'($signed(data[16*lane+8 +: 8]));
      q_value = 12'($signed(data[16*lane +: 8]));
      x_sum = x_sum + (signs[2*lane] ? -i_value : i_value) + (signs[2*lane+1] ? -q_value : q_value);
      y_sum = y_sum + (signs[2*lane] ? -q_value : q_value) - (signs[2*lane+1] ? -i_value : i_value);
    end
  end

  logic [11:0] x_q;
  logic [11:0] y_q;
  logic [4:0]  index_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      measure <= 1'b0;
    end else begin
      measure <= pilot & accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    x_q <= x_sum;
    y_q <= y_sum;
    index_q <= index;
  end

  // ANGLE
  cpr_atan u_atan (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (measure),
    .x         (x_q),
    .y         (y_q),
    .in_tag    (index_q),
    .out_valid (phase_valid),
    .out_tag   (phase_index),
    .phase     (phase),
    .busy      (atan_busy)
  );

endmodule
