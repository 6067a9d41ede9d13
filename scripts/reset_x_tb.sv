module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CORE_HALF = 0.4705ns;
  localparam realtime RING_HALF = 5ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_CYCLES = 1000;
  localparam int BLOCK_WORDS = 17;
  localparam int STATUS_LOW = 63;  // the status bits sit above the hold registers, which keep no reset
  localparam int RING_BITS = 69;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        sym_in_valid = 1'b0;
  logic        sym_in_start = 1'b0;
  logic [63:0] sym_in_data = '0;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_capture = 1'b0;
  logic        sym_out_valid;
  logic        sym_out_start;
  logic [63:0] sym_out_data;
  logic [39:0] sym_out_phase;
  logic        ring_out;
  logic [8:0]  scan_out;

  cpr_slice u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sym_in_valid  (sym_in_valid),
    .sym_in_start  (sym_in_start),
    .sym_in_data   (sym_in_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start),
    .sym_out_data  (sym_out_data),
    .sym_out_phase (sym_out_phase),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // The ring clock is offset from the core clock, as the two are asynchronous.
  always #CORE_HALF clk = ~clk;

  initial begin
    #3.3ns;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  int  unknown = 0;
  int  core_checks = 0;
  int  ring_checks = 0;
  int  status_checks = 0;
  int  words_out = 0;
  bit  core_done = 1'b0;
  bit  ring_done = 1'b0;

  // CORE SIDE
  // Inputs change on the falling edge. The outputs are checked before every rising edge from the
  // release of the reset on, while two blocks pass.
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (4) @(negedge clk);
        for (int block = 0; block < 2; block++) begin
          for (int word = 0; word < BLOCK_WORDS; word++) begin
            sym_in_valid = 1'b1;
            sym_in_start = (word == 0);
            sym_in_data = {4{8'(12 + 24 * (word % 4)), 8'(-36 + 24 * block)}};
            @(negedge clk);
          end
        end
        sym_in_valid = 1'b0;
        sym_in_start = 1'b0;
        sym_in_data = '0;
      end
      begin
        for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
          if ($isunknown({sym_out_valid, sym_out_start})) begin
            $display("UNKNOWN core cycle %0d sym_out_valid=%b sym_out_start=%b", cycle, sym_out_valid, sym_out_start);
            unknown++;
          end
          core_checks++;
          words_out += (sym_out_valid === 1'b1);
          @(negedge clk);
        end
      end
    join
    core_done = 1'b1;
  end

  // RING SIDE
  // After its reset, ring_out is checked on every ring cycle. A capture then reads the status bits,
  // which carry the request and the core's sticky bits, and they must be known.
  initial begin
    logic [RING_BITS-1:0] captured;

    @(negedge ring_clk);
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out)) begin
        $display("UNKNOWN ring cycle %0d ring_out=%b", cycle, ring_out);
        unknown++;
      end
      ring_checks++;
    end
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int bit_index = 0; bit_index < RING_BITS; bit_index++) begin
      captured[bit_index] = ring_out;
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    if ($isunknown(captured[RING_BITS-1:STATUS_LOW])) begin
      $display("UNKNOWN status bits %b", captured[RING_BITS-1:STATUS_LOW]);
      unknown++;
    end
    $display("STATUS %b", captured[RING_BITS-1:STATUS_LOW]);
    status_checks++;
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge ring_clk);
      if ($isunknown(ring_out)) begin
        $display("UNKNOWN ring cycle %0d after the capture ring_out=%b", cycle, ring_out);
        unknown++;
      end
      ring_checks++;
    end
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    $display("CHECKED core %0d ring %0d status %0d words %0d unknown %0d", core_checks, ring_checks, status_checks,
             words_out, unknown);
    $finish;
  end

endmodule
