// Pilot queue of 32 entries between the correlator and the read side.
module cpr_pilot_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             pilot,          // pilot word in the input register
  input  logic             pilot_first,
  input  logic             pilot_bank,
  input  logic [9:0]       pilot_addr,
  input  logic             block_end,
  input  logic             phase_valid,
  input  logic [4:0]       phase_index,    // entry that the measured pilot was given
  input  logic [9:0]       phase,
  input  logic [5:0]       keep_ptr,       // oldest entry the read side still needs
  output logic             pilot_accept,
  output logic [4:0]       pilot_index,
  output logic             queue_empty,
  output logic [31:0]      entry_used,
  output logic [31:0]      entry_first,
  output logic [31:0]      entry_last,
  output logic [31:0]      entry_ready,
  output logic [31:0]      entry_bank,
  output logic [31:0][9:0] entry_addr,
  output logic [31:0][9:0] entry_phase,
  output logic             evt_overflow
);

  logic [5:0] write_ptr;
  logic [5:0] count;
  logic       pilot_room;
  logic [4:0] last_index;
  logic       block_has_entry;   // the open block owns the newest entry
  logic       block_single;      // and that entry is its first pilot
  logic       release_entry;
  logic       allocate;
  logic       mark_last;

  // POINTERS
  // A block that ends before its second pilot gives its entry back, and a start in the
  // same cycle takes it over. A run of short blocks then holds no more entries than
  // well-formed traffic does.
  assign count = write_ptr - keep_ptr;
  assign pilot_room = ~count[5];
  assign queue_empty = count == 6'd0;
  assign last_index = write_ptr[4:0] - 5'd1;
  assign release_entry = block_end & block_has_entry & block_single;
  assign allocate = pilot & (pilot_room | release_entry);
  assign mark_last = block_end & block_has_entry & ~block_single;
  assign pilot_accept = allocate;
  assign pilot_index = release_entry ? last_index : write_ptr[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      block_has_entry <= 1'b0;
      block_single <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      evt_overflow <= pilot & ~allocate;
      if (allocate && !release_entry) begin
        write_ptr <= write_ptr + 6'd1;
      end else if (!allocate && release_entry) begin
        write_ptr <= write_ptr - 6'd1;
      end
      if (allocate) begin
        block_has_entry <= 1'b1;
        block_single <= pilot_first;
      end else if (block_end) begin
        block_has_entry <= 1'b0;
        block_single <= 1'b0;
      end
    end
  end

  // ENTRIES IN USE
  logic [31:0] at_or_after_keep;
  logic [31:0] before_write;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      at_or_after_keep[index] = 5'(index) >= keep_ptr[4:0];
      before_write[index] = 5'(index) < write_ptr[4:0];
    end
  end

  assign entry_used = (keep_ptr[5] == write_ptr[5]) ? (at_or_after_keep & before_write)
                                                     : (at_or_after_keep | before_write);

  // ENTRIES
  // A released pilot's phase can still arrive and mark its old entry ready. The pilot
  // that took the entry over is measured after it, at least G cycles before any read.
  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic entry_clk;
    logic write_entry;
    logic measure_entry;
    logic last_entry;

    assign write_entry = allocate && pilot_index == 5'(index);
    assign measure_entry = phase_valid && phase_index == 5'(index);
    assign last_entry = mark_last && last_index == 5'(index);

    cpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_entry | measure_entry | last_entry | rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [9:0] stored_addr;
    logic [9:0] stored_phase;
    logic       stored_bank;
    logic       stored_first;
    logic       stored_last;
    logic       stored_ready;

    always_ff @(posedge entry_clk) begin
      if (write_entry) begin
        stored_addr <= pilot_addr;
        stored_bank <= pilot_bank;
      end
      if (measure_entry) begin
        stored_phase <= phase;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        stored_first <= 1'b0;
        stored_last <= 1'b0;
        stored_ready <= 1'b0;
      end else if (write_entry) begin
        stored_first <= pilot_first;
        stored_last <= 1'b0;
        stored_ready <= 1'b0;
      end else begin
        if (measure_entry) begin
          stored_ready <= 1'b1;
        end
        if (last_entry) begin
          stored_last <= 1'b1;
        end
      end
    end

    assign entry_addr[index] = stored_addr;
    assign entry_phase[index] = stored_phase;
    assign entry_bank[index] = stored_bank;
    assign entry_first[index] = stored_first;
    assign entry_last[index] = stored_last;
    assign entry_ready[index] = stored_ready;
  end

endmodule
