module buffer_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime HALF = 0.4705ns;
  localparam int HISTORY = 2048;   // above the longest read-back of 4 * 239 + 4 cycles
  localparam int K_MIN = 5;
  localparam int K_MAX = 239;
  localparam int GAP_COVER = 40;
  localparam int GAP_KINDS = 48;
  localparam int REPORT_LIMIT = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [7:0]  cfg_k = 8'd8;
  logic        wr_valid = 1'b0;
  logic [63:0] wr_data = '0;
  logic [9:0]  released_addr;
  logic [9:0]  derivative_addr;
  logic [63:0] released_word;
  logic [63:0] derivative_word;

  cpr_symbol_buffer u_released (
    .clk       (clk),
    .rst       (rst),
    .cfg_k     (cfg_k),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .word_addr (released_addr),
    .rd_word   (released_word)
  );

  cpr_symbol_buffer_2x128 u_derivative (
    .clk       (clk),
    .rst       (rst),
    .cfg_k     (cfg_k),
    .wr_valid  (wr_valid),
    .wr_data   (wr_data),
    .word_addr (derivative_addr),
    .rd_word   (derivative_word)
  );

  always #HALF clk = ~clk;

  // MACRO PINS
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_wdata;
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][127:0] macro_wdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_pins
    assign bank_ce[bank]    = u_released.g_bank[bank].u_sram.u_ram.ce_in;
    assign bank_we[bank]    = u_released.g_bank[bank].u_sram.u_ram.we_in;
    assign bank_addr[bank]  = u_released.g_bank[bank].u_sram.u_ram.addr_in;
    assign bank_wdata[bank] = u_released.g_bank[bank].u_sram.u_ram.wd_in;
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro_pins
    assign macro_ce[macro]    = u_derivative.g_macro[macro].u_sram.u_ram.ce_in;
    assign macro_we[macro]    = u_derivative.g_macro[macro].u_sram.u_ram.we_in;
    assign macro_addr[macro]  = u_derivative.g_macro[macro].u_sram.u_ram.addr_in;
    assign macro_wdata[macro] = u_derivative.g_macro[macro].u_sram.u_ram.wd_in;
  end

  // RANDOM NUMBERS
  // A generator of our own keeps the streams the same in every simulator.
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int below(int bound);
    return int'(random_word() % 64'(bound));
  endfunction

  // CYCLE RECORD
  // One entry per cycle for the inputs driven in it. The epoch moves on after a reset cycle and on a
  // change of k, and a word is read back as valid only within its own epoch.
  typedef struct {
    bit          known;     // the write address is defined
    bit          reset;
    bit          valid;
    logic [63:0] data;
    logic [9:0]  address;
    int          k;
    int          epoch;
  } cycle_record_t;

  cycle_record_t history [HISTORY];
  int            cycle = 0;

  function automatic cycle_record_t at(int index);
    cycle_record_t none;
    none = '{default: 0};
    if (index < 0 || index >= cycle || index <= cycle - HISTORY) begin
      return none;
    end
    return history[index % HISTORY];
  endfunction

  function automatic logic [9:0] read_address(cycle_record_t entry);
    return entry.address - 10'(4 * entry.k) - 10'd2;
  endfunction

  // COUNTS
  int compared = 0;
  int closing_even_read = 0;
  int resets = 0;
  int resets_after_even = 0;
  int k_changes = 0;
  int even_blocks_before_gap = 0;
  int odd_blocks = 0;
  bit k_min_seen = 1'b0;
  bit k_max_seen = 1'b0;
  int gap_seen [GAP_COVER + 1];

  int released_wrong = 0;
  int derivative_wrong = 0;
  int pair_differs = 0;
  int address_wrong = 0;
  int schedule_clash = 0;
  int released_access_wrong = 0;
  int derivative_access_wrong = 0;

  int block_start = 0;
  int block_length = 0;
  int gap_length = 0;
  bit gap_open = 1'b0;   // a valid word came before the gap in the same epoch

  function automatic void report(string kind, int count, string text);
    if (count <= REPORT_LIMIT) begin
      $display("MISMATCH %s cycle %0d: %s", kind, cycle, text);
    end
  endfunction

  // OUTPUT CHECKS
  // Run on the falling edge of the cycle, before its inputs are driven.
  function automatic void check_addresses(cycle_record_t now);
    if (!now.known) begin
      return;
    end
    if (released_addr !== now.address || derivative_addr !== now.address) begin
      address_wrong++;
      report("word_addr", address_wrong, $sformatf("expected %0d, released %0d, derivative %0d",
             now.address, released_addr, derivative_addr));
    end
  endfunction

  // The word at the read address of cycle p is on rd_word in cycle p + 2.
  function automatic void check_words();
    cycle_record_t pointer = at(cycle - 2);
    cycle_record_t written;
    int            write_cycle;
    logic [9:0]    address;

    if (!pointer.known || pointer.reset) begin
      return;
    end
    write_cycle = cycle - 2 - (4 * pointer.k + 2);
    written = at(write_cycle);
    if (!written.known || written.reset || !written.valid || written.epoch != pointer.epoch) begin
      return;
    end
    address = read_address(pointer);
    if (written.address != address) begin
      $display("BENCH FAIL the bench's own address record is inconsistent at cycle %0d", cycle);
      $finish;
    end

    compared++;
    if (!address[0] && !at(write_cycle + 1).valid && !at(write_cycle + 1).reset) begin
      closing_even_read++;
    end
    if (released_word !== written.data) begin
      released_wrong++;
      report("released", released_wrong, $sformatf("address %0d k %0d expected %h, got %h",
             address, pointer.k, written.data, released_word));
    end
    if (derivative_word !== written.data) begin
      derivative_wrong++;
      report("derivative", derivative_wrong, $sformatf("address %0d k %0d expected %h, got %h",
             address, pointer.k, written.data, derivative_word));
    end
    if (derivative_word !== released_word) begin
      pair_differs++;
    end
  endfunction

  // Pins of cycle t carry the accesses set up in cycle t - 1. A derivative macro m is written when the
  // setup cycle's write address is odd with bit 1 equal to m and either word of the pair is valid, and
  // read when the read address is even with bit 1 equal to m. Otherwise its enable is low.
  function automatic void check_macros();
    cycle_record_t setup = at(cycle - 1);
    cycle_record_t even = at(cycle - 2);
    logic [9:0]    read_addr;
    bit            write;
    bit            read;
    bit            even_valid;

    if (!setup.known && !setup.reset) begin
      return;
    end
    read_addr = read_address(setup);
    even_valid = even.valid && !even.reset;

    for (int macro = 0; macro < 2; macro++) begin
      write = !setup.reset && setup.address[0] && setup.address[1] == 1'(macro) && (setup.valid || even_valid);
      read = !setup.reset && !read_addr[0] && read_addr[1] == 1'(macro);
      if (write && read) begin
        schedule_clash++;
        report("schedule", schedule_clash, $sformatf("macro %0d is due for a write and a read", macro));
      end
      if (write) begin
        if (macro_ce[macro] !== 1'b1 || macro_we[macro] !== 1'b1 || macro_addr[macro] !== setup.address[9:2]
            || (setup.valid && macro_wdata[macro][127:64] !== setup.data)
            || (even_valid && macro_wdata[macro][63:0] !== even.data)) begin
          derivative_access_wrong++;
          report("macro", derivative_access_wrong, $sformatf("macro %0d ce %b we %b row %0d, expected a write of row %0d",
                 macro, macro_ce[macro], macro_we[macro], macro_addr[macro], setup.address[9:2]));
        end
      end else if (read) begin
        if (macro_ce[macro] !== 1'b1 || macro_we[macro] !== 1'b0 || macro_addr[macro] !== read_addr[9:2]) begin
          derivative_access_wrong++;
          report("macro", derivative_access_wrong, $sformatf("macro %0d ce %b we %b row %0d, expected a read of row %0d",
                 macro, macro_ce[macro], macro_we[macro], macro_addr[macro], read_addr[9:2]));
        end
      end else if (macro_ce[macro] !== 1'b0) begin
        derivative_access_wrong++;
        report("macro", derivative_access_wrong, $sformatf("macro %0d ce %b with no access due", macro, macro_ce[macro]));
      end
    end

    // The released banks are held to their writes and reads alone, since an idle bank may be enabled.
    for (int bank = 0; bank < 4; bank++) begin
      write = !setup.reset && setup.valid && setup.address[1:0] == 2'(bank);
      read = !setup.reset && read_addr[1:0] == 2'(bank);
      if (write && read) begin
        schedule_clash++;
        report("schedule", schedule_clash, $sformatf("bank %0d is due for a write and a read", bank));
      end
      if (write) begin
        if (bank_ce[bank] !== 1'b1 || bank_we[bank] !== 1'b1 || bank_addr[bank] !== setup.address[9:2]
            || bank_wdata[bank] !== setup.data) begin
          released_access_wrong++;
          report("bank", released_access_wrong, $sformatf("bank %0d ce %b we %b row %0d, expected a write of row %0d",
                 bank, bank_ce[bank], bank_we[bank], bank_addr[bank], setup.address[9:2]));
        end
      end else if (read) begin
        if (bank_ce[bank] !== 1'b1 || bank_we[bank] !== 1'b0 || bank_addr[bank] !== read_addr[9:2]) begin
          released_access_wrong++;
          report("bank", released_access_wrong, $sformatf("bank %0d ce %b we %b row %0d, expected a read of row %0d",
                 bank, bank_ce[bank], bank_we[bank], bank_addr[bank], read_addr[9:2]));
        end
      end else if (bank_we[bank] !== 1'b0) begin
        released_access_wrong++;
        report("bank", released_access_wrong, $sformatf("bank %0d we %b with no write due", bank, bank_we[bank]));
      end
    end
  endfunction

  // STREAM FIGURES
  // Blocks and gaps are counted as the buffers saw them. A reset ends both without counting them.
  function automatic void note_stream(cycle_record_t entry);
    cycle_record_t previous = at(cycle - 1);

    if (entry.reset) begin
      if (!previous.reset) begin
        resets++;
      end
      if (previous.known && !previous.reset && previous.valid && !previous.address[0]) begin
        resets_after_even++;
      end
      block_length = 0;
      gap_length = 0;
      gap_open = 1'b0;
      return;
    end
    if (!entry.known) begin
      return;
    end

    if (entry.valid) begin
      if (gap_open && gap_length <= GAP_COVER) begin
        gap_seen[gap_length]++;
      end
      gap_open = 1'b0;
      gap_length = 0;
      if (block_length == 0) begin
        block_start = int'(entry.address);
      end
      block_length++;
    end else begin
      if (block_length > 0) begin
        even_blocks_before_gap += (block_start % 2 == 0 && block_length % 2 == 1);
        odd_blocks += (block_start % 2 == 1);
        gap_open = 1'b1;
      end
      block_length = 0;
      gap_length += gap_open;
    end
  endfunction

  // CYCLE
  // The outputs of the cycle are checked on its falling edge, and its inputs are then driven.
  task automatic drive(bit reset, bit valid, logic [63:0] data, int k);
    cycle_record_t previous;
    cycle_record_t entry;

    @(negedge clk);
    previous = at(cycle - 1);
    entry.known = previous.reset || previous.known;
    entry.reset = reset;
    entry.valid = valid;
    entry.data = data;
    entry.address = previous.reset ? 10'd0 : previous.address + 10'd1;
    entry.k = k;
    entry.epoch = previous.epoch + ((previous.reset || previous.k != k) ? 1 : 0);

    check_addresses(entry);
    check_words();
    check_macros();

    rst = reset;
    wr_valid = valid;
    wr_data = data;
    cfg_k = 8'(k);
    history[cycle % HISTORY] = entry;
    note_stream(entry);
    cycle++;
  endtask

  // STIMULUS
  // Every setting of k runs random blocks and gaps with a few core resets, then drains and moves to
  // the next k. Gaps are drawn from a shuffled deck of lengths 1 to 48, with now and then a long one.
  int k_plan [] = '{8, 5, 239, 5, 77, 239, 6, 130, 5, 17, 238, 239, 42, 200, 5, 9};
  int gap_deck [GAP_KINDS];
  int gap_next = GAP_KINDS;

  function automatic int next_gap();
    int swap;
    int other;
    if (below(12) == 0) begin
      return 49 + below(1300);
    end
    if (gap_next == GAP_KINDS) begin
      for (int index = 0; index < GAP_KINDS; index++) begin
        gap_deck[index] = index + 1;
      end
      for (int index = GAP_KINDS - 1; index > 0; index--) begin
        other = below(index + 1);
        swap = gap_deck[index];
        gap_deck[index] = gap_deck[other];
        gap_deck[other] = swap;
      end
      gap_next = 0;
    end
    return gap_deck[gap_next++];
  endfunction

  // Block lengths include j * P + 1 words, and a block that starts on an even address is made odd in
  // length half of the time, so its closing word has no valid odd partner.
  function automatic int next_block(logic [9:0] start);
    int length;
    int spacing;
    case (below(10))
      0, 1: begin
        spacing = 8 << below(3);
        length = (1 + below(8)) * spacing + 1;
      end
      2:       length = 41 + below(1500);
      default: length = 1 + below(40);
    endcase
    if (!start[0] && below(2) == 0) begin
      length |= 1;
    end
    return length;
  endfunction

  initial begin
    int            k;
    int            traffic;
    int            run_left;
    bit            in_block;
    int            reset_at [$];
    int            reset_count;
    int            reset_left;
    bit            targeted;
    int            waited;
    int            drain;
    cycle_record_t last;
    string         problems;
    int            gaps_missing;

    void'($value$plusargs("seed=%h", random_state));

    for (int index = 0; index < 4; index++) begin
      drive(1'b1, 1'b0, '0, k_plan[0]);
    end

    foreach (k_plan[segment]) begin
      k = k_plan[segment];
      if (segment > 0) begin
        k_changes++;
      end
      k_min_seen |= (k == K_MIN);
      k_max_seen |= (k == K_MAX);

      traffic = 4 * k + 1500 + below(1500);
      reset_at.delete();
      reset_count = 1 + below(3);
      for (int index = 0; index < reset_count; index++) begin
        reset_at.push_back(cycle + below(traffic));
      end
      reset_at.sort();
      run_left = below(8);
      in_block = 1'b0;
      reset_left = 0;
      waited = 0;
      targeted = below(2) == 0;

      for (int step = 0; step < traffic; step++) begin
        last = at(cycle - 1);
        if (reset_left == 0 && reset_at.size() > 0 && cycle >= reset_at[0]) begin
          // A targeted reset waits for a valid even word in the cycle before, for up to 200 cycles.
          if (!targeted || waited >= 200 || (last.valid && !last.reset && !last.address[0])) begin
            void'(reset_at.pop_front());
            reset_left = (below(4) == 0) ? 2 + below(3) : 1;
            targeted = below(2) == 0;
            waited = 0;
          end else begin
            waited++;
          end
        end

        if (run_left == 0) begin
          in_block = !in_block;
          run_left = in_block ? next_block(last.reset ? 10'd0 : last.address + 10'd1) : next_gap();
        end
        run_left--;

        if (reset_left > 0) begin
          reset_left--;
          drive(1'b1, in_block, random_word(), k);
        end else if (in_block) begin
          drive(1'b0, 1'b1, random_word(), k);
        end else begin
          drive(1'b0, 1'b0, random_word(), k);
        end
      end

      // The last valid word leaves rd_word 4k + 4 cycles after its write, and k changes after that.
      drain = 4 * k + 4 + ((below(3) == 0) ? 0 : below(40));
      for (int step = 0; step < drain; step++) begin
        drive(1'b0, 1'b0, random_word(), k);
      end
    end

    // VERDICT
    $display("BENCH counts: %0d words compared, %0d closing even words read, %0d resets (%0d after a valid even word), %0d k changes, %0d even-start blocks of odd length before a gap, %0d odd-start blocks, %0d cycles",
             compared, closing_even_read, resets, resets_after_even, k_changes, even_blocks_before_gap, odd_blocks, cycle);

    gaps_missing = 0;
    for (int length = 1; length <= GAP_COVER; length++) begin
      gaps_missing += (gap_seen[length] == 0);
    end

    problems = "";
    if (released_wrong > 0)           problems = {problems, $sformatf(" released %0d of %0d words wrong;", released_wrong, compared)};
    if (derivative_wrong > 0)         problems = {problems, $sformatf(" derivative %0d of %0d words wrong;", derivative_wrong, compared)};
    if (pair_differs > 0)             problems = {problems, $sformatf(" the two differ on %0d words;", pair_differs)};
    if (address_wrong > 0)            problems = {problems, $sformatf(" word_addr wrong in %0d cycles;", address_wrong)};
    if (schedule_clash > 0)           problems = {problems, $sformatf(" %0d macro cycles due for two accesses;", schedule_clash)};
    if (derivative_access_wrong > 0)  problems = {problems, $sformatf(" derivative macro pins off the schedule %0d times;", derivative_access_wrong)};
    if (released_access_wrong > 0)    problems = {problems, $sformatf(" released bank pins off the schedule %0d times;", released_access_wrong)};
    if (compared == 0)                problems = {problems, " no word compared;"};
    if (closing_even_read == 0)       problems = {problems, " no closing even word read back;"};
    if (resets == 0)                  problems = {problems, " no reset;"};
    if (resets_after_even == 0)       problems = {problems, " no reset after a valid even word;"};
    if (k_changes == 0)               problems = {problems, " no change of k;"};
    if (!k_min_seen || !k_max_seen)   problems = {problems, " k = 5 or k = 239 not run;"};
    if (even_blocks_before_gap == 0)  problems = {problems, " no even-start block of odd length before a gap;"};
    if (odd_blocks == 0)              problems = {problems, " no odd-start block;"};
    if (gaps_missing > 0)             problems = {problems, $sformatf(" %0d gap lengths of 1 to %0d not seen;", gaps_missing, GAP_COVER)};

    if (problems == "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL%s", problems.substr(0, problems.len() - 2));
    end
    $finish;
  end

endmodule
