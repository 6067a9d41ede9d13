// Read-side sequencing and coarse phase of every symbol from the pilot queue.
module cpr_interpolator (
  input  logic             clk,
  input  logic             rst,
  input  logic [9:0]       word_addr,
  input  logic [7:0]       cfg_k,
  input  logic [1:0][2:0]  cfg_spacing,
  input  logic [1:0][11:0] cfg_offset,
  input  logic             in_valid,
  input  logic             queue_empty,
  input  logic [31:0]      entry_used,
  input  logic [31:0]      entry_first,
  input  logic [31:0]      entry_last,
  input  logic [31:0]      entry_ready,
  input  logic [31:0]      entry_bank,
  input  logic [31:0][9:0] entry_addr,
  input  logic [31:0][9:0] entry_phase,
  output logic [5:0]       keep_ptr,
  output logic             rd_valid,
  output logic             rd_start,
  output logic             rd_bank,
  output logic [39:0]      rd_coarse,
  output logic [35:0]      rd_sin,
  output logic [35:0]      rd_cos,
  output logic             front_idle,
  output logic             evt_late_pilot
);

  // SEQUENCER
  // The sequencer decides the word read five edges later. It walks the queue
  // in order and starts a block when the next entry is a first pilot whose
  // address comes up.
  logic [9:0] seq_addr;
  logic       seq_valid;       // the word is inside a block
  logic       seq_start;
  logic       seq_bank;
  logic [5:0] seq_ptr;         // pilot entry at or before the word
  logic [5:0] probe_ptr;       // seq_ptr + 1
  logic [5:0] seq_first;       // first pilot entry of the block
  logic [7:0] seq_position;    // words since the pilot at seq_ptr
  logic [6:0] seq_pilots;      // pilots since the first, saturating

  logic [4:0] probe;
  logic [9:0] probe_distance;
  logic       probe_used;
  logic       probe_hit;
  logic       probe_passed;
  logic       probe_is_first;
  logic [7:0] seq_mask;
  logic       at_pilot;
  logic       take_start;
  logic       take_pilot;
  logic       take_word;

  assign probe = probe_ptr[4:0];
  assign probe_used = entry_used[probe];
  assign probe_is_first = entry_first[probe];
  assign probe_distance = entry_addr[probe] - seq_addr;
  assign probe_hit = probe_used && probe_distance == 10'd0;
  assign probe_passed = probe_used && probe_distance > {cfg_k, 2'b00};

  assign seq_mask = (8'd8 << cfg_spacing[seq_bank]) - 8'd1;
  assign at_pilot = (seq_position & seq_mask) == seq_mask;

  assign take_start = probe_hit & probe_is_first;
  assign take_pilot = probe_hit & ~probe_is_first & seq_valid & at_pilot;
  assign take_word = seq_valid & ~at_pilot & ~entry_last[seq_ptr[4:0]];

  always_ff @(posedge clk) begin
    seq_addr <= word_addr - {cfg_k, 2'b00} + 10'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
      seq_start <= 1'b0;
      seq_bank <= 1'b0;
      seq_ptr <= 6'd63;
      probe_ptr <= 6'd0;
      seq_first <= 6'd0;
      seq_position <= '0;
      seq_pilots <= '0;
    end else if (take_start) begin
      seq_valid <= 1'b1;
      seq_start <= 1'b1;
      seq_bank <= entry_bank[probe];
      seq_ptr <= probe_ptr;
      probe_ptr <= probe_ptr + 6'd1;
      seq_first <= probe_ptr;
      seq_position <= '0;
      seq_pilots <= '0;
    end else if (take_pilot) begin
      seq_valid <= 1'b1;
      seq_start <= 1'b0;
      seq_ptr <= probe_ptr;
      probe_ptr <= probe_ptr + 6'd1;
      seq_position <= '0;
      if (seq_pilots != 7'd127) begin
        seq_pilots <= seq_pilots + 7'd1;
      end
    end else if (take_word) begin
      seq_valid <= 1'b1;
      seq_start <= 1'b0;
      seq_position <= seq_position + 8'd1;
    end else begin
      seq_valid <= 1'b0;
      seq_start <= 1'b0;
      // An entry whose address has gone by outside a block is dropped.
      if (probe_passed && !seq_valid) begin
        seq_ptr <= probe_ptr;
        probe_ptr <= probe_ptr + 6'd1;
      end
    end
  end

  // PILOT INTERVALS
  // Positions are taken relative to the word's own pilot. Lane 0 falls in
  // interval j0, and the later lanes in j0 or j0 + 1.
  logic signed [12:0] shifted;
  logic signed [7:0]  interval;
  logic [2:0]         spacing;
  logic [9:0]         fraction;
  logic [9:0]         lane_step;
  logic [31:0]        last_rotated;
  logic               last_found;
  logic [4:0]         last_distance;

  assign spacing = cfg_spacing[seq_bank];
  assign shifted = 13'({seq_position, 2'b00}) + 13'($signed(cfg_offset[seq_bank]));
  assign interval = 8'(shifted >>> (5 + spacing));
  assign fraction = 10'(shifted << (3'd5 - spacing));
  assign lane_step = 10'd1 << (3'd5 - spacing);

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      last_rotated[index] = entry_last[5'(index) + seq_ptr[4:0]] & entry_used[5'(index) + seq_ptr[4:0]];
    end
  end

  always_comb begin
    last_found = 1'b0;
    last_distance = '0;
    for (int index = 31; index >= 0; index--) begin
      if (last_rotated[index]) begin
        last_found = 1'b1;
        last_distance = 5'(index);
      end
    end
  end

  logic [1:0]       group_low;
  logic [1:0]       group_high;
  logic [5:0]       group_index;
  logic [3:0]       lane_group;
  logic [3:0][9:0]  lane_fraction;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      logic signed [8:0] relative;
      logic signed [9:0] absolute;
      relative = 9'(interval) + 9'(group);
      absolute = 10'(relative) + 10'({1'b0, seq_pilots});
      group_low[group] = absolute < 0;
      group_high[group] = !group_low[group] && last_found && relative >= $signed({4'b0, last_distance});
      if (group == 0) begin
        if (group_low[0]) begin
          group_index = seq_first;
        end else if (group_high[0]) begin
          group_index = seq_ptr + 6'(last_distance);
        end else begin
          group_index = seq_ptr + 6'(relative);
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [10:0] lane_sum;
      lane_sum = 11'(fraction) + 11'(lane_step * 10'(lane));
      lane_group[lane] = lane_sum[10];
      lane_fraction[lane] = lane_sum[9:0];
    end
  end

  logic            span_valid;
  logic            span_start;
  logic            span_bank;
  logic [5:0]      span_ptr;
  logic [5:0]      span_index;
  logic            span_interp0;
  logic            span_interp1;
  logic [3:0]      span_group;
  logic [3:0][9:0] span_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
      span_start <= 1'b0;
      span_bank <= 1'b0;
      span_ptr <= 6'd63;
    end else begin
      span_valid <= seq_valid;
      span_start <= seq_start;
      span_bank <= seq_bank;
      span_ptr <= seq_ptr;
    end
  end

  always_ff @(posedge clk) begin
    span_index <= group_index;
    span_interp0 <= ~group_low[0] & ~group_high[0];
    span_interp1 <= ~group_low[1] & ~group_high[1];
    span_group <= lane_group;
    span_fraction <= lane_fraction;
  end

  // ENTRIES STILL NEEDED
  // With a negative offset the lanes use pilots behind the word's own.
  always_ff @(posedge clk) begin
    if (rst) begin
      keep_ptr <= '0;
    end else if (!span_valid) begin
      keep_ptr <= span_ptr + 6'd1;
    end else if (6'(span_index - span_ptr) >= 6'd32) begin
      keep_ptr <= span_index;
    end else begin
      keep_ptr <= span_ptr;
    end
  end

  // PILOT PHASES
  logic [4:0] index0;
  logic [4:0] index1;
  logic [4:0] index2;
  logic [9:0] phase0;
  logic [9:0] phase1;
  logic [9:0] phase2;
  logic       ready0;
  logic       ready1;
  logic       ready2;
  logic       need1;
  logic       need2;
  logic       any_later;
  logic [9:0] base0;
  logic [9:0] base1;
  logic [9:0] step0;
  logic [9:0] step1;

  assign index0 = span_index[4:0];
  assign index1 = index0 + 5'd1;
  assign index2 = index0 + 5'd2;
  assign phase0 = entry_phase[index0];
  assign phase1 = entry_phase[index1];
  assign phase2 = entry_phase[index2];
  assign ready0 = entry_used[index0] & entry_ready[index0];
  assign ready1 = entry_used[index1] & entry_ready[index1];
  assign ready2 = entry_used[index2] & entry_ready[index2];

  assign any_later = |span_group;
  assign need1 = span_interp0 | (any_later & span_interp1);
  assign need2 = any_later & span_interp0 & span_interp1;

  assign base0 = phase0;
  assign base1 = span_interp0 ? phase1 : phase0;
  assign step0 = span_interp0 ? phase1 - phase0 : 10'd0;
  assign step1 = !span_interp1 ? 10'd0 : (span_interp0 ? phase2 - phase1 : phase1 - phase0);

  logic            phase_valid;
  logic            phase_start;
  logic            phase_bank;
  logic [3:0][9:0] phase_base;
  logic [3:0][9:0] phase_step;
  logic [3:0][9:0] phase_fraction;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_valid <= 1'b0;
      phase_start <= 1'b0;
      phase_bank <= 1'b0;
      evt_late_pilot <= 1'b0;
    end else begin
      phase_valid <= span_valid;
      phase_start <= span_start;
      phase_bank <= span_bank;
      evt_late_pilot <= span_valid & (~ready0 | (need1 & ~ready1) | (need2 & ~ready2));
    end
  end

  always_ff @(posedge clk) begin
    phase_fraction <= span_fraction;
    for (int lane = 0; lane < 4; lane++) begin
      phase_base[lane] <= span_group[lane] ? base1 : base0;
      phase_step[lane] <= span_group[lane] ? step1 : step0;
    end
  end

  // PRODUCTS
  // The fraction t' has 1024 units to a pilot interval at every spacing, and
  // is split in two halves to keep each multiply within a cycle.
  logic             product_valid;
  logic             product_start;
  logic             product_bank;
  logic [3:0][9:0]  product_base;
  logic [3:0]       product_negative;
  logic [3:0][14:0] product_low;   // step times the low five bits of t'
  logic [3:0][14:0] product_high;  // step times the high five bits

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_bank <= 1'b0;
    end else begin
      product_valid <= phase_valid;
      product_start <= phase_start;
      product_bank <= phase_bank;
    end
  end

  always_ff @(posedge clk) begin
    product_base <= phase_base;
    for (int lane = 0; lane < 4; lane++) begin
      product_negative[lane] <= phase_step[lane][9];
      product_low[lane] <= $signed({{5{phase_step[lane][9]}}, phase_step[lane]}) * $signed({10'd0, phase_fraction[lane][4:0]});
      product_high[lane] <= $signed({{5{phase_step[lane][9]}}, phase_step[lane]}) * $signed({10'd0, phase_fraction[lane][9:5]});
    end
  end

  // ROUNDED SUM
  // Adding 512, less one for a negative step, before the arithmetic shift
  // rounds ties away from zero.
  logic            sum_valid;
  logic            sum_start;
  logic            sum_bank;
  logic [3:0][9:0] coarse;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_start <= 1'b0;
      sum_bank <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_start <= product_start;
      sum_bank <= product_bank;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      coarse[lane] <= 10'(({product_base[lane], 10'd0}
                            + {{5{product_high[lane][14]}}, product_high[lane]} * 20'd32
                            + {{5{product_low[lane][14]}}, product_low[lane]}
                            + 20'd512
                            - 20'(product_negative[lane])) >> 10);
    end
  end

  // SINE AND COSINE
  logic [3:0][8:0] lane_sin;
  logic [3:0][8:0] lane_cos;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cpr_sincos u_sincos (
      .phase (coarse[lane]),
      .sin   (lane_sin[lane]),
      .cos   (lane_cos[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_start <= 1'b0;
      rd_bank <= 1'b0;
    end else begin
      rd_valid <= sum_valid;
      rd_start <= sum_start;
      rd_bank <= sum_bank;
    end
  end

  always_ff @(posedge clk) begin
    rd_coarse <= coarse;
    rd_sin <= lane_sin;
    rd_cos <= lane_cos;
  end

  // IDLE
  assign front_idle = ~in_valid & queue_empty & ~seq_valid & ~span_valid
                    & ~phase_valid & ~product_valid & ~sum_valid & ~rd_valid;

endmodule
