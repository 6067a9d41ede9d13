// Core side of the configuration: request handshake, envelope check, setting banks and status.
module cpr_config #(
  parameter int TEST_PHASES = 8
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  // ring interface, asynchronous
  input  logic [62:0]                         hold,
  input  logic                                request,
  output logic                                ack,
  output logic [4:0]                          status,  // {defaults, refused, short_block, overflow, late_pilot}

  // front
  input  logic                                start_accepted,
  input  logic                                front_idle,
  input  logic                                evt_late_pilot,
  input  logic                                evt_overflow,
  input  logic                                evt_short_block,

  // refine and output
  input  logic                                refine_idle,
  input  logic                                out_valid,
  input  logic                                out_start,
  input  logic                                out_bank,

  // setting banks
  output logic [1:0][2:0]                     cfg_spacing,
  output logic [1:0][11:0]                    cfg_offset,
  output logic [1:0][2:0]                     cfg_window,
  output logic [1:0][31:0]                    cfg_prior,
  output logic [1:0][TEST_PHASES*10-1:0]      cfg_theta,
  output logic [1:0][TEST_PHASES*9-1:0]       cfg_tsin,
  output logic [1:0][TEST_PHASES*9-1:0]       cfg_tcos,
  output logic [7:0]                          cfg_k,
  output logic                                cfg_start_bank
);

  localparam int HALF = TEST_PHASES / 2;
  localparam int LAST = TEST_PHASES - 1;

  localparam logic [62:0] DEFAULTS = {8'd14, 8'd6, 8'd2, 8'd0, 5'd8, 3'd7, 12'd0, 8'd8, 3'd1};
  localparam logic [9:0] DEFAULT_FIRST_PHASE = 10'(-(HALF * 8));

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LIMITS,
    VERDICT,
    TABLE,
    READY,
    ARMED,
    REACH
  } state_t;

  // REQUEST SYNCHRONIZER
  // The request is synchronized outside the core reset, so that a request
  // already acknowledged before a core reset is not taken again after it.
  logic request_seen;

  cpr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  // POWER-UP HOLDOFF
  // Requests are ignored for 63 cycles after a core reset. At power-up the
  // ring can hold a random request until its own reset acts, up to three ring
  // cycles later, and the core must not take it.
  logic [5:0] settle;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '1;
    end else if (settle != '0) begin
      settle <= settle - 6'd1;
    end
  end

  // STATE
  state_t       state;
  logic         filling;      // table fill for the defaults after a core reset
  logic         table_bank;
  logic [3:0]   index;
  logic [9:0]   test_phase;
  logic         bank_busy;    // the bank not taken by new blocks may still be in use
  logic [62:0]  staging;

  logic         take_request;
  logic         drop;
  logic         envelope_ok;
  logic         needs_drain;
  logic         drained;
  logic         switch_bank;
  logic         apply;
  logic         revert;
  logic         refuse;
  logic         table_last;

  assign take_request = (state == IDLE) & request_seen & ~ack & (settle == '0);
  assign drop = ~request_seen & ~filling;
  assign drained = front_idle & refine_idle;
  assign table_last = index == 4'(LAST);
  assign refuse = (state == VERDICT) & ~envelope_ok & ~drop;

  // A setting that the next block start can take becomes the start bank at
  // once, and is applied when a start takes it. A k change, or a setting
  // whose pilots cannot share the queue with the old ones, waits for a
  // drained slice and no start at the ports, and is applied there.
  assign switch_bank = (state == READY) & ~drop & ~needs_drain;
  assign apply = ((state == READY) & ~drop & needs_drain & drained & ~start_accepted) |
                 ((state == ARMED) & start_accepted);
  assign revert = (state == ARMED) & drop & ~start_accepted;

  // STAGING REGISTER
  logic staging_clk;

  cpr_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (take_request | rst),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (rst) begin
      staging <= DEFAULTS;
    end else if (take_request) begin
      staging <= hold;
    end
  end

  // ENVELOPE CHECK
  logic [2:0]   spacing_code;
  logic [7:0]   residency;
  logic [11:0]  offset;
  logic [4:0]   step;
  logic [2:0]   applied_spacing_code;
  logic [11:0]  applied_offset;

  assign spacing_code = staging[2:0];
  assign residency = staging[10:3];
  assign offset = staging[22:11];
  assign step = staging[30:26];
  assign applied_spacing_code = cfg_spacing[cfg_start_bank];
  assign applied_offset = cfg_offset[cfg_start_bank];

  // ceil(-f / 4) for a negative offset, 512 at most
  function automatic logic [9:0] trailing_words(input logic [11:0] value);
    logic [12:0] magnitude;
    magnitude = {1'b0, -value};
    trailing_words = value[11] ? 10'((magnitude + 13'd3) >> 2) : '0;
  endfunction

  // Spacing and depth are kept in their own units (8 and 4 words), so that
  // no register holds constant low bits.
  logic [7:0]  spacing_eighths;
  logic [7:0]  shared_eighths;
  logic [8:0]  depth_quads;
  logic [9:0]  lead_words;
  logic [9:0]  tail_words;
  logic [9:0]  shared_tail_words;
  logic        spacing_ok;
  logic        span_ok;

  // first cycle: spacing, depth and the words that the offsets reach
  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      spacing_eighths <= 8'd1 << spacing_code;
      shared_eighths <= 8'd1 << ((applied_spacing_code < spacing_code) ? applied_spacing_code : spacing_code);
      depth_quads <= {1'b0, residency} + 9'd1;
      lead_words <= offset[11] ? '0 : 10'((offset + 12'd3) >> 2);
      tail_words <= trailing_words(offset);
      shared_tail_words <= (trailing_words(applied_offset) > trailing_words(offset)) ? trailing_words(applied_offset)
                                                                                   : trailing_words(offset);
      spacing_ok <= spacing_code <= 3'd5;
      span_ok <= 10'(LAST) * {5'b00000, step} <= 10'd255;
    end
  end

  logic [10:0] spacing;
  logic [10:0] depth;
  logic [11:0] lead_needed;
  logic [11:0] tail_reach;
  logic [11:0] address_reach;
  logic [11:0] shared_reach;
  logic [11:0] queue_limit;   // 15 (P + 1) is {queue_limit, 3'b111}
  logic [11:0] shared_limit;

  assign spacing = {spacing_eighths, 3'b000};
  assign depth = {depth_quads, 2'b00};

  // second cycle: both sides of each rule
  always_ff @(posedge clk) begin
    if (state == LIMITS) begin
      lead_needed <= {1'b0, spacing} + {2'b00, lead_words} + 12'd16;
      tail_reach <= {1'b0, depth} + {2'b00, tail_words};
      address_reach <= {1'b0, depth} + {2'b00, tail_words} + {1'b0, spacing};
      shared_reach <= {1'b0, depth} + {2'b00, shared_tail_words};
      queue_limit <= 12'(({4'b0000, spacing_eighths} << 4) - {4'b0000, spacing_eighths} + 12'd1);
      shared_limit <= 12'(({4'b0000, shared_eighths} << 4) - {4'b0000, shared_eighths} + 12'd1);
    end
  end

  assign envelope_ok = spacing_ok & span_ok & ({1'b0, depth} >= lead_needed) &
                       ({3'b000, tail_reach} <= {queue_limit, 3'b111}) & (address_reach <= 12'd1024);

  assign needs_drain = (residency != cfg_k) | ({3'b000, shared_reach} > {shared_limit, 3'b111});

  // TEST-PHASE TABLE
  logic [8:0] table_sin;
  logic [8:0] table_cos;

  cpr_sincos u_sincos (
    .phase (test_phase),
    .sin   (table_sin),
    .cos   (table_cos)
  );

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= TABLE;
      filling <= 1'b1;
      table_bank <= 1'b0;
      index <= '0;
      test_phase <= DEFAULT_FIRST_PHASE;
    end else begin
      case (state)
        IDLE: begin
          if (take_request) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          test_phase <= 10'(-(HALF * step));
          state <= drop ? IDLE : LIMITS;
        end

        LIMITS: begin
          state <= drop ? IDLE : VERDICT;
        end

        VERDICT: begin
          index <= '0;
          table_bank <= ~cfg_start_bank;
          if (drop || !envelope_ok) begin
            state <= IDLE;
          end else if (!bank_busy) begin
            state <= TABLE;
          end
        end

        TABLE: begin
          index <= index + 4'd1;
          test_phase <= test_phase + 10'(step);
          if (drop) begin
            state <= IDLE;
          end else if (table_last) begin
            filling <= 1'b0;
            state <= filling ? IDLE : READY;
          end
        end

        READY: begin
          if (drop) begin
            state <= IDLE;
          end else if (switch_bank) begin
            state <= ARMED;
          end else if (apply) begin
            state <= REACH;
          end
        end

        ARMED: begin
          if (apply) begin
            state <= REACH;
          end else if (revert) begin
            state <= IDLE;
          end
        end

        REACH: begin
          if (drop || !bank_busy) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ACKNOWLEDGE
  // No reset, for the same reason as the request synchronizer. It falls
  // whenever the request is seen low, which also settles it after power-up.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (!rst && (refuse || (state == REACH && !bank_busy))) begin
      ack <= 1'b1;
    end
  end

  // APPLIED SETTING
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_k <= DEFAULTS[10:3];
      cfg_start_bank <= 1'b0;
    end else begin
      if (switch_bank || revert || (apply && state == READY)) begin
        cfg_start_bank <= ~cfg_start_bank;
      end
      if (apply) begin
        cfg_k <= residency;
      end
    end
  end

  // The bank that new blocks do not take is busy from an apply until the
  // first start with the new bank leaves the outputs, or the slice drains.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 1'b0;
    end else if (apply) begin
      bank_busy <= 1'b1;
    end else if (drained || (out_valid && out_start && out_bank == cfg_start_bank)) begin
      bank_busy <= 1'b0;
    end
  end

  // SETTING BANKS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                         bank_write;
    logic                         bank_clk;
    logic [2:0]                   spacing_value;
    logic [11:0]                  offset_value;
    logic [2:0]                   window_value;
    logic [31:0]                  prior;
    logic [TEST_PHASES*10-1:0]    theta;
    logic [TEST_PHASES*9-1:0]     theta_sin;
    logic [TEST_PHASES*9-1:0]     theta_cos;

    assign bank_write = (state == TABLE) & (table_bank == 1'(bank));

    cpr_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (bank_write | rst),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        spacing_value <= DEFAULTS[2:0];
        offset_value <= DEFAULTS[22:11];
        window_value <= DEFAULTS[25:23];
        prior <= DEFAULTS[62:31];
        theta <= '0;
        theta_sin <= '0;
        theta_cos <= '0;
      end else if (bank_write) begin
        for (int phase_index = 0; phase_index < TEST_PHASES; phase_index++) begin
          if (index == 4'(phase_index)) begin
            theta[phase_index*10 +: 10] <= test_phase;
            theta_sin[phase_index*9 +: 9] <= table_sin;
            theta_cos[phase_index*9 +: 9] <= table_cos;
          end
        end
        if (table_last) begin
          spacing_value <= staging[2:0];
          offset_value <= staging[22:11];
          window_value <= staging[25:23];
          prior <= staging[62:31];
        end
      end
    end

    assign cfg_spacing[bank] = spacing_value;
    assign cfg_offset[bank] = offset_value;
    assign cfg_window[bank] = window_value;
    assign cfg_prior[bank] = prior;
    assign cfg_theta[bank] = theta;
    assign cfg_tsin[bank] = theta_sin;
    assign cfg_tcos[bank] = theta_cos;
  end

  // STATUS
  logic late_pilot;
  logic overflow;
  logic short_block;
  logic refused;
  logic defaults;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_pilot <= 1'b0;
      overflow <= 1'b0;
      short_block <= 1'b0;
      refused <= 1'b0;
      defaults <= 1'b1;
    end else begin
      late_pilot <= late_pilot | evt_late_pilot;
      overflow <= overflow | evt_overflow;
      short_block <= short_block | evt_short_block;
      refused <= refused | refuse;
      if (apply) begin
        defaults <= 1'b0;
      end
    end
  end

  assign status = {defaults, refused, short_block, overflow, late_pilot};

endmodule
