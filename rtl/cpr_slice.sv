// Carrier phase recovery slice: pilot stage, blind phase search and the register ring.
module cpr_slice #(
  parameter int TEST_PHASES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_in_valid,
  input  logic        sym_in_start,
  input  logic [63:0] sym_in_data,
  output logic        sym_out_valid,
  output logic        sym_out_start,
  output logic [63:0] sym_out_data,
  output logic [39:0] sym_out_phase,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        ring_capture,
  output logic        ring_out,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,        // stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  logic rst;
  logic ring_rst;

  cpr_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  cpr_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // RING
  logic [62:0] hold;
  logic        request;
  logic        ack;
  logic [4:0]  core_status;

  cpr_ring u_ring (
    .ring_clk     (ring_clk),
    .ring_rst     (ring_rst),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .hold         (hold),
    .request      (request),
    .core_ack     (ack),
    .core_status  (core_status)
  );

  // CONFIGURATION
  logic [1:0][2:0]                  cfg_spacing;
  logic [1:0][11:0]                 cfg_offset;
  logic [1:0][2:0]                  cfg_window;
  logic [1:0][31:0]                 cfg_prior;
  logic [1:0][TEST_PHASES*10-1:0]   cfg_theta;
  logic [1:0][TEST_PHASES*9-1:0]    cfg_tsin;
  logic [1:0][TEST_PHASES*9-1:0]    cfg_tcos;
  logic [7:0]                       cfg_k;
  logic                             cfg_start_bank;

  logic start_accepted;
  logic front_idle;
  logic refine_idle;
  logic evt_late_pilot;
  logic evt_overflow;
  logic evt_short_block;
  logic out_bank;

  cpr_config #(
    .TEST_PHASES (TEST_PHASES)
  ) u_config (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .hold            (hold),
    .request         (request),
    .ack             (ack),
    .status          (core_status),
    .start_accepted  (start_accepted),
    .front_idle      (front_idle),
    .evt_late_pilot  (evt_late_pilot),
    .evt_overflow    (evt_overflow),
    .evt_short_block (evt_short_block),
    .refine_idle     (refine_idle),
    .out_valid       (sym_out_valid),
    .out_start       (sym_out_start),
    .out_bank        (out_bank),
    .cfg_spacing     (cfg_spacing),
    .cfg_offset      (cfg_offset),
    .cfg_window      (cfg_window),
    .cfg_prior       (cfg_prior),
    .cfg_theta       (cfg_theta),
    .cfg_tsin        (cfg_tsin),
    .cfg_tcos        (cfg_tcos),
    .cfg_k           (cfg_k),
    .cfg_start_bank  (cfg_start_bank)
  );

  // INPUT AND SYMBOL BUFFER
  logic        in_valid;
  logic        in_start;
  logic        in_pilot;
  logic        in_bank;
  logic [63:0] in_data;
  logic        block_end;
  logic [9:0]  word_addr;
  logic [63:0] rd_word;

  cpr_input u_input (
    .clk             (clk),
    .rst             (rst),
    .sym_in_valid    (sym_in_valid),
    .sym_in_start    (sym_in_start),
    .sym_in_data     (sym_in_data),
    .cfg_spacing     (cfg_spacing),
    .cfg_start_bank  (cfg_start_bank),
    .start_accepted  (start_accepted),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_pilot        (in_pilot),
    .in_bank         (in_bank),
    .in_data         (in_data),
    .block_end       (block_end),
    .evt_short_block (evt_short_block)
  );

  cpr_symbol_buffer u_buffer (
    .clk       (clk),
    .rst       (rst),
    .cfg_k     (cfg_k),
    .wr_valid  (in_valid),
    .wr_data   (in_data),
    .word_addr (word_addr),
    .rd_word   (rd_word)
  );

  // PILOT PATH
  logic                pilot_accept;
  logic [4:0]          pilot_index;
  logic                pilot_valid;
  logic [4:0]          pilot_phase_index;
  logic [9:0]          pilot_phase;
  logic [5:0]          keep_ptr;
  logic                queue_empty;
  logic [31:0]         entry_used;
  logic [31:0]         entry_first;
  logic [31:0]         entry_last;
  logic [31:0]         entry_ready;
  logic [31:0]         entry_bank;
  logic [31:0][9:0]    entry_addr;
  logic [31:0][9:0]    entry_phase;

  cpr_pilot_correlator u_correlator (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .pilot       (in_pilot),
    .pilot_start (in_start),
    .accept      (pilot_accept),
    .index       (pilot_index),
    .data        (in_data),
    .phase_valid (pilot_valid),
    .phase_index (pilot_phase_index),
    .phase       (pilot_phase)
  );

  cpr_pilot_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pilot        (in_pilot),
    .pilot_first  (in_start),
    .pilot_bank   (in_bank),
    .pilot_addr   (word_addr),
    .block_end    (block_end),
    .phase_valid  (pilot_valid),
    .phase_index  (pilot_phase_index),
    .phase        (pilot_phase),
    .keep_ptr     (keep_ptr),
    .pilot_accept (pilot_accept),
    .pilot_index  (pilot_index),
    .queue_empty  (queue_empty),
    .entry_used   (entry_used),
    .entry_first  (entry_first),
    .entry_last   (entry_last),
    .entry_ready  (entry_ready),
    .entry_bank   (entry_bank),
    .entry_addr   (entry_addr),
    .entry_phase  (entry_phase),
    .evt_overflow (evt_overflow)
  );

  // READ STAGE
  logic        rd_valid;
  logic        rd_start;
  logic        rd_bank;
  logic [39:0] rd_coarse;
  logic [35:0] rd_sin;
  logic [35:0] rd_cos;

  cpr_interpolator u_interpolator (
    .clk            (clk),
    .rst            (rst),
    .word_addr      (word_addr),
    .cfg_k          (cfg_k),
    .cfg_spacing    (cfg_spacing),
    .cfg_offset     (cfg_offset),
    .in_valid       (in_valid),
    .queue_empty    (queue_empty),
    .entry_used     (entry_used),
    .entry_first    (entry_first),
    .entry_last     (entry_last),
    .entry_ready    (entry_ready),
    .entry_bank     (entry_bank),
    .entry_addr     (entry_addr),
    .entry_phase    (entry_phase),
    .keep_ptr       (keep_ptr),
    .rd_valid       (rd_valid),
    .rd_start       (rd_start),
    .rd_bank        (rd_bank),
    .rd_coarse      (rd_coarse),
    .rd_sin         (rd_sin),
    .rd_cos         (rd_cos),
    .front_idle     (front_idle),
    .evt_late_pilot (evt_late_pilot)
  );

  // COARSE DEROTATION
  logic        derot_valid;
  logic        derot_start;
  logic        derot_bank;
  logic [63:0] derot_word;
  logic [39:0] derot_coarse;

  cpr_derotator u_derotator (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_start     (rd_start),
    .rd_bank      (rd_bank),
    .rd_word      (rd_word),
    .rd_coarse    (rd_coarse),
    .rd_sin       (rd_sin),
    .rd_cos       (rd_cos),
    .derot_valid  (derot_valid),
    .derot_start  (derot_start),
    .derot_bank   (derot_bank),
    .derot_word   (derot_word),
    .derot_coarse (derot_coarse)
  );

  // BLIND PHASE SEARCH
  logic                          test_valid;
  logic                          test_start;
  logic                          test_bank;
  logic [TEST_PHASES*64-1:0]     test_data;
  logic                          metric_valid;
  logic                          metric_start;
  logic                          metric_bank;
  logic [TEST_PHASES*15-1:0]     word_metric;
  logic                          window_valid;
  logic                          window_start;
  logic                          window_bank;
  logic [TEST_PHASES*18-1:0]     window_sum;
  logic [3:0]                    select_index;
  logic [9:0]                    residual;
  logic [1:0]                    quadrant;

  cpr_test_rotator #(
    .TEST_PHASES (TEST_PHASES)
  ) u_test_rotator (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (derot_valid),
    .in_start   (derot_start),
    .in_bank    (derot_bank),
    .in_word    (derot_word),
    .cfg_tsin   (cfg_tsin),
    .cfg_tcos   (cfg_tcos),
    .test_valid (test_valid),
    .test_start (test_start),
    .test_bank  (test_bank),
    .test_data  (test_data)
  );

  cpr_metric #(
    .TEST_PHASES (TEST_PHASES)
  ) u_metric (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .test_valid   (test_valid),
    .test_start   (test_start),
    .test_bank    (test_bank),
    .test_data    (test_data),
    .cfg_prior    (cfg_prior),
    .metric_valid (metric_valid),
    .metric_start (metric_start),
    .metric_bank  (metric_bank),
    .word_metric  (word_metric)
  );

  cpr_window #(
    .TEST_PHASES (TEST_PHASES)
  ) u_window (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .metric_valid (metric_valid),
    .metric_start (metric_start),
    .metric_bank  (metric_bank),
    .word_metric  (word_metric),
    .cfg_window   (cfg_window),
    .window_valid (window_valid),
    .window_start (window_start),
    .window_bank  (window_bank),
    .window_sum   (window_sum)
  );

  cpr_min_select #(
    .TEST_PHASES (TEST_PHASES)
  ) u_min_select (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .window_valid (window_valid),
    .window_start (window_start),
    .window_bank  (window_bank),
    .window_sum   (window_sum),
    .cfg_theta    (cfg_theta),
    .select_index (select_index),
    .residual     (residual),
    .quadrant     (quadrant)
  );

  // OUTPUT
  cpr_output #(
    .TEST_PHASES (TEST_PHASES)
  ) u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_start      (rd_start),
    .rd_bank       (rd_bank),
    .derot_word    (derot_word),
    .derot_coarse  (derot_coarse),
    .select_index  (select_index),
    .residual      (residual),
    .quadrant      (quadrant),
    .cfg_tsin      (cfg_tsin),
    .cfg_tcos      (cfg_tcos),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start),
    .sym_out_data  (sym_out_data),
    .sym_out_phase (sym_out_phase),
    .out_bank      (out_bank),
    .refine_idle   (refine_idle)
  );

  // SCAN
  assign scan_out = '0;

endmodule
