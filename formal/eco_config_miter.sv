// Released and patched configuration units side by side on the same inputs.

// REGISTERS OF THE UNIT
// A register left out of the list can only make the proof fail, never pass.
`define UNIT_REGISTERS(unit) { \
  unit.settle, unit.state, unit.filling, unit.table_bank, unit.index, unit.test_phase, unit.bank_busy, \
  unit.staging, unit.ack, unit.cfg_k, unit.cfg_start_bank, \
  unit.u_request_sync.meta, unit.u_request_sync.sync_out, \
  unit.spacing_eighths, unit.shared_eighths, unit.depth_quads, unit.lead_words, unit.tail_words, \
  unit.shared_tail_words, unit.spacing_ok, unit.span_ok, \
  unit.lead_needed, unit.tail_reach, unit.address_reach, unit.shared_reach, unit.queue_limit, unit.shared_limit, \
  unit.late_pilot, unit.overflow, unit.short_block, unit.refused, unit.defaults, \
  unit.g_bank[0].spacing_value, unit.g_bank[0].offset_value, unit.g_bank[0].window_value, unit.g_bank[0].prior, \
  unit.g_bank[0].theta, unit.g_bank[0].theta_sin, unit.g_bank[0].theta_cos, \
  unit.g_bank[1].spacing_value, unit.g_bank[1].offset_value, unit.g_bank[1].window_value, unit.g_bank[1].prior, \
  unit.g_bank[1].theta, unit.g_bank[1].theta_sin, unit.g_bank[1].theta_cos}

module eco_config_miter #(
  parameter int TEST_PHASES = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [62:0]  hold,
  input  logic         request,
  input  logic         start_accepted,
  input  logic         front_idle,
  input  logic         evt_late_pilot,
  input  logic         evt_overflow,
  input  logic         evt_short_block,
  input  logic         refine_idle,
  input  logic         out_valid,
  input  logic         out_start,
  input  logic         out_bank
);

  // UNITS
  typedef struct packed {
    logic                           ack;
    logic [4:0]                     status;
    logic [1:0][2:0]                spacing;
    logic [1:0][11:0]               offset;
    logic [1:0][2:0]                window;
    logic [1:0][31:0]               prior;
    logic [1:0][TEST_PHASES*10-1:0] theta;
    logic [1:0][TEST_PHASES*9-1:0]  tsin;
    logic [1:0][TEST_PHASES*9-1:0]  tcos;
    logic [7:0]                     k;
    logic                           start_bank;
  } outputs_t;

  outputs_t released;
  outputs_t patched;

  cpr_config_released #(
    .TEST_PHASES (TEST_PHASES)
  ) u_released (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .request         (request),
    .ack             (released.ack),
    .status          (released.status),
    .start_accepted  (start_accepted),
    .front_idle      (front_idle),
    .evt_late_pilot  (evt_late_pilot),
    .evt_overflow    (evt_overflow),
    .evt_short_block (evt_short_block),
    .refine_idle     (refine_idle),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_bank        (out_bank),
    .cfg_spacing     (released.spacing),
    .cfg_offset      (released.offset),
    .cfg_window      (released.window),
    .cfg_prior       (released.prior),
    .cfg_theta       (released.theta),
    .cfg_tsin        (released.tsin),
    .cfg_tcos        (released.tcos),
    .cfg_k           (released.k),
    .cfg_start_bank  (released.start_bank)
  );

  cpr_config #(
    .TEST_PHASES (TEST_PHASES)
  ) u_patched (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .request         (request),
    .ack             (patched.ack),
    .status          (patched.status),
    .start_accepted  (start_accepted),
    .front_idle      (front_idle),
    .evt_late_pilot  (evt_late_pilot),
    .evt_overflow    (evt_overflow),
    .evt_short_block (evt_short_block),
    .refine_idle     (refine_idle),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_bank        (out_bank),
    .cfg_spacing     (patched.spacing),
    .cfg_offset      (patched.offset),
    .cfg_window      (patched.window),
    .cfg_prior       (patched.prior),
    .cfg_theta       (patched.theta),
    .cfg_tsin        (patched.tsin),
    .cfg_tcos        (patched.tcos),
    .cfg_k           (patched.k),
    .cfg_start_bank  (patched.start_bank)
  );

  // RESET
  logic power_up = 1'b1;

  always_ff @(posedge clk) begin
    power_up <= 1'b0;
  end

  // Both units power up in the same state. The core reset does not reach the
  // acknowledge, the request synchronizer or the envelope pipeline, and units
  // that power up differently there can differ without the ECO.
  always_comb begin
    if (power_up) begin
      assume (`UNIT_REGISTERS(u_patched) == `UNIT_REGISTERS(u_released));
    end
  end

  // The reset is asserted in the power-up cycle only. A later reset would
  // restart both units from equal registers, which the power-up state covers.
  always_comb begin
    assume (rst == power_up);
  end

  // FIRST EFFECT
  // The unit's state type cannot be named from here, so ARMED is given by
  // its code and checked against the unit's own revert term.
  localparam logic [2:0] ARMED = 3'd6;

  logic armed;
  logic first_effect;
  logic effect_seen = 1'b0;

  assign armed = u_released.state == ARMED;

  always_comb begin
    armed_code: assert (u_released.revert == (armed & u_released.drop & ~start_accepted));
  end

  // The power-up cycle is the reset cycle, so the first effect is looked for
  // from the cycle after it.
  assign first_effect = ~power_up & armed & u_released.drained & ~u_released.drop & ~start_accepted;

  always_ff @(posedge clk) begin
    if (first_effect) begin
      effect_seen <= 1'b1;
    end
  end

  // OUTPUTS
  always_comb begin
    if (!effect_seen) begin
      ack_equal: assert (patched.ack == released.ack);
      status_equal: assert (patched.status == released.status);
      spacing_equal: assert (patched.spacing == released.spacing);
      offset_equal: assert (patched.offset == released.offset);
      window_equal: assert (patched.window == released.window);
      prior_equal: assert (patched.prior == released.prior);
      theta_equal: assert (patched.theta == released.theta);
      tsin_equal: assert (patched.tsin == released.tsin);
      tcos_equal: assert (patched.tcos == released.tcos);
      k_equal: assert (patched.k == released.k);
      start_bank_equal: assert (patched.start_bank == released.start_bank);
    end
  end

  // REGISTERS
  // Equal registers up to the first effect make the claim inductive.
  always_comb begin
    if (!effect_seen) begin
      registers_equal: assert (`UNIT_REGISTERS(u_patched) == `UNIT_REGISTERS(u_released));
    end
  end

endmodule

`undef UNIT_REGISTERS
