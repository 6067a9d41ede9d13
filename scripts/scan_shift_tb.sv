module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        sym_out_valid;
  logic        sym_out_start;
  logic [63:0] sym_out_data;
  logic [39:0] sym_out_phase;
  logic        ring_out;

  cpr_slice u_dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sym_in_valid  (1'b0),
    .sym_in_start  (1'b0),
    .sym_in_data   (64'd0),
    .sym_out_valid (sym_out_valid),
    .sym_out_start (sym_out_start),
    .sym_out_data  (sym_out_data),
    .sym_out_phase (sym_out_phase),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_capture  (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each line holds the inputs driven for the coming edge and the outputs that the last edge left.
  // Only the named clock runs, so a chain that strays into the other domain stops shifting.
  task automatic shift(input string domain, input int cycles, input int trace);
    for (int t = 0; t < cycles; t++) begin
      #2.5;
      scan_in = 9'($urandom);
      $fdisplay(trace, "%s %0d %b %b", domain, t, scan_in, scan_out);
      #2.5;
      if (domain == "clk") begin
        clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  initial begin
    int    cycles;
    int    seed;
    int    trace;
    string path;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path)) begin
      $fatal(1, "scan_shift_tb needs +cycles=N and +trace=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", path);
    end

    shift("clk", cycles, trace);
    shift("ring_clk", cycles, trace);
    $fdisplay(trace, "end");
    $fclose(trace);
    $finish;
  end

endmodule
