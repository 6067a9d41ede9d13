module cpr_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // PORTS
  // Clocks start at 0 in their declarations. An X to 0 step at time 0 would count as a falling edge.
  logic        clk = 1'b0;
  logic        rst_n;
  logic        sym_in_valid;
  logic        sym_in_start;
  logic [63:0] sym_in_data;
  wire         sym_out_valid;
  wire         sym_out_start;
  wire  [63:0] sym_out_data;
  wire  [39:0] sym_out_phase;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_capture;
  wire         ring_out;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  cpr_slice dut (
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ERRORS
  int    error_count;
  string first_error;

  function automatic void report_error(string message);
    if (error_count == 0)
      first_error = message;
    if (error_count < 10)
      $display("ERROR %s", message);
    error_count++;
  endfunction

  function automatic void stop_failed(string reason);
    $display("BENCH FAIL %s", reason);
    $error("BENCH FAIL %s", reason);
    $finish;
  endfunction

  // CLOCKS
  function automatic real read_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    return period;
  endfunction

  initial begin : core_clock
    real    half;
    longint edge_number;
    half = read_period() / 2.0;
    edge_number = 1;
    forever begin
      // Edges are placed at absolute times, because rounding each half period to 1 ps would drift.
      #(edge_number * half - $realtime);
      clk = ~clk;
      edge_number++;
    end
  end

  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  // STIMULUS
  // ops: w word, i idle, c core reset, R ring reset, W ring write, U update, C capture, K capture alone
  byte         stim_op[$];
  longint      stim_count[$];
  logic [71:0] stim_first[$];
  logic [71:0] stim_second[$];
  logic [71:0] stim_third[$];

  int          stim_cycles;
  int          ring_cycles;
  int          check_from;
  int          sustained_first;
  int          sustained_last;

  // EXPECTATIONS
  int          expected_k;
  int          block_cycle[$];
  byte         block_kind[$];
  int          block_alt_first[$];
  int          block_alt_count[$];
  int          alt_latency[$];
  int          alt_words[$];
  int          alt_word_first[$];
  logic [63:0] word_data[$];
  logic [39:0] word_phase[$];
  bit          word_checked[$];

  function automatic bit skip_line(string line);
    string first;
    if (line.len() == 0 || line[0] == "#")
      return 1;
    return $sscanf(line, "%s", first) != 1;
  endfunction

  function automatic void read_stim(string path);
    int          fd;
    string       line;
    string       op;
    int          line_number;
    int          fields;
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    longint      count;
    logic [3:0]  valid;
    logic [3:0]  start;
    logic [63:0] data;
    int          run_first;
    int          run_length;
    bit          ended;

    fd = $fopen(path, "r");
    if (fd == 0)
      stop_failed({"cannot open ", path});

    stim_cycles = 0;
    ring_cycles = 0;
    check_from = 0;
    sustained_first = 0;
    sustained_last = -1;
    run_first = 0;
    run_length = 0;
    line_number = 0;
    ended = 0;

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      if (ended)
        stop_failed($sformatf("%s:%0d: line after end", path, line_number));
      void'($sscanf(line, "%s", op));
      first = '0;
      second = '0;
      third = '0;
      count = 0;

      if (op == "w") begin
        fields = $sscanf(line, "w %h %h %h", valid, start, data);
        if (fields != 3 || valid > 1 || start > 1)
          stop_failed($sformatf("%s:%0d: bad word line", path, line_number));
        stim_op.push_back("w");
        count = {valid[0], start[0]};
        first = {8'h00, data};
        if (valid[0]) begin
          if (run_length == 0)
            run_first = stim_cycles;
          run_length++;
          if (run_length > sustained_last - sustained_first + 1) begin
            sustained_first = run_first;
            sustained_last = stim_cycles;
          end
        end else begin
          run_length = 0;
        end
        stim_cycles++;
      end else if (op == "i" || op == "cr") begin
        fields = $sscanf(line, "%s %d", op, count);
        if (fields != 2 || count < 0)
          stop_failed($sformatf("%s:%0d: bad count", path, line_number));
        stim_op.push_back(op == "i" ? "i" : "c");
        if (op == "cr" && stim_cycles == 0)
          check_from = int'(count);
        stim_cycles += int'(count);
        run_length = 0;
      end else if (op == "rr") begin
        fields = $sscanf(line, "rr %d %d", count, first);
        if (fields != 2 || count < 1 || first < 2)
          stop_failed($sformatf("%s:%0d: bad ring reset", path, line_number));
        stim_op.push_back("R");
        ring_cycles += int'(count) + int'(first) + 1;
      end else if (op == "rw") begin
        fields = $sscanf(line, "rw %h", first);
        if (fields != 1)
          stop_failed($sformatf("%s:%0d: bad ring write", path, line_number));
        stim_op.push_back("W");
        ring_cycles += 72;
      end else if (op == "ru") begin
        stim_op.push_back("U");
        ring_cycles += 3;
      end else if (op == "rk") begin
        stim_op.push_back("K");
        ring_cycles += 3;
      end else if (op == "rc") begin
        // A third value is the read-out under the second outcome of a race. A scan that runs out of
        // text can return -1 rather than the fields it took, so the shorter form is read on its own.
        fields = $sscanf(line, "rc %h %h %h", first, second, third);
        if (fields != 3)
          fields = $sscanf(line, "rc %h %h", first, second);
        if (fields != 2 && fields != 3)
          stop_failed($sformatf("%s:%0d: bad ring capture", path, line_number));
        count = fields - 2;
        stim_op.push_back("C");
        ring_cycles += 72;
      end else if (op == "end") begin
        ended = 1;
        continue;
      end else begin
        stop_failed($sformatf("%s:%0d: unknown command %s", path, line_number, op));
      end

      stim_count.push_back(count);
      stim_first.push_back(first);
      stim_second.push_back(second);
      stim_third.push_back(third);
    end
    $fclose(fd);

    if (!ended)
      stop_failed({path, " has no end line"});
  endfunction

  function automatic void read_exp(string path);
    int          fd;
    string       line;
    string       op;
    string       kind;
    string       data_text;
    string       phase_text;
    int          line_number;
    int          fields;
    int          cycle;
    int          alternatives;
    int          latency;
    int          words;
    int          alts_left;
    int          words_left;
    logic [63:0] data;
    logic [39:0] phase;
    bit          have_k;

    fd = $fopen(path, "r");
    if (fd == 0)
      stop_failed({"cannot open ", path});

    line_number = 0;
    alts_left = 0;
    words_left = 0;
    have_k = 0;

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line))
        continue;
      void'($sscanf(line, "%s", op));

      // word lines of the current alternative
      if (words_left > 0) begin
        fields = $sscanf(line, "%s %s", data_text, phase_text);
        if (fields != 2)
          stop_failed($sformatf("%s:%0d: bad word line", path, line_number));
        if (data_text == "-") begin
          word_data.push_back('0);
          word_phase.push_back('0);
          word_checked.push_back(1'b0);
        end else begin
          fields = $sscanf(line, "%h %h", data, phase);
          if (fields != 2 || block_kind[$] == "m")
            stop_failed($sformatf("%s:%0d: bad word line", path, line_number));
          word_data.push_back(data);
          word_phase.push_back(phase);
          word_checked.push_back(1'b1);
        end
        words_left--;
        continue;
      end

      if (op == "k") begin
        fields = $sscanf(line, "k %d", expected_k);
        if (fields != 1 || have_k)
          stop_failed($sformatf("%s:%0d: bad k line", path, line_number));
        have_k = 1;
      end else if (op == "b") begin
        fields = $sscanf(line, "b %d %s %d", cycle, kind, alternatives);
        if (fields != 3 || alts_left != 0 || !have_k || alternatives < 1 || alternatives > 2 ||
            !(kind == "x" || kind == "m" || kind == "d" || kind == "p" || kind == "e") ||
            (kind == "e" && alternatives != 2))
          stop_failed($sformatf("%s:%0d: bad block line", path, line_number));
        if (block_cycle.size() != 0 && cycle <= block_cycle[$])
          stop_failed($sformatf("%s:%0d: blocks out of order", path, line_number));
        block_cycle.push_back(cycle);
        block_kind.push_back(kind[0]);
        block_alt_first.push_back(alt_latency.size());
        block_alt_count.push_back(alternatives);
        alts_left = alternatives;
      end else if (op == "a") begin
        fields = $sscanf(line, "a %d %d", latency, words);
        if (fields != 2 || alts_left == 0 || words < 1)
          stop_failed($sformatf("%s:%0d: bad alternative line", path, line_number));
        alt_latency.push_back(latency);
        alt_words.push_back(words);
        alt_word_first.push_back(word_data.size());
        alts_left--;
        words_left = words;
      end else begin
        stop_failed($sformatf("%s:%0d: unknown line %s", path, line_number, op));
      end
    end
    $fclose(fd);

    if (!have_k || alts_left != 0 || words_left != 0)
      stop_failed({path, " ends inside a block"});
  endfunction

  // RACE OUTCOME
  // After a race either outcome may stand, but every e block and every two-valued capture of the run
  // must show the same one.
  int    race_outcome;
  string race_witness;

  function automatic void take_outcome(int outcome, string witness);
    if (race_outcome < 0) begin
      race_outcome = outcome;
      race_witness = witness;
    end else if (outcome != race_outcome) begin
      report_error($sformatf("%s shows outcome %0d of the race, %s showed %0d", witness, outcome, race_witness,
                             race_outcome));
    end
  endfunction

  // RING DRIVER
  int          clk_edges;
  byte         ring_op[$];
  longint      ring_count[$];
  logic [71:0] ring_first[$];
  logic [71:0] ring_second[$];
  logic [71:0] ring_third[$];
  bit          ring_busy;
  int          ring_edges;

  always @(posedge ring_clk)
    ring_edges++;

  task automatic ring_step();
    @(negedge ring_clk);
  endtask

  initial begin : ring_driver
    byte         op;
    longint      count;
    logic [71:0] first;
    logic [71:0] second;
    logic [71:0] third;
    logic [68:0] read_back;
    bit          matches_first;
    bit          matches_third;
    int          earliest;

    ring_rst_n = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_capture = 1'b0;
    ring_busy = 1'b0;
    ring_edges = 0;
    earliest = 0;

    forever begin
      ring_step();
      if (ring_op.size() == 0 || ring_edges < earliest)
        continue;
      ring_busy = 1'b1;
      op = ring_op.pop_front();
      count = ring_count.pop_front();
      first = ring_first.pop_front();
      second = ring_second.pop_front();
      third = ring_third.pop_front();

      case (op)
        "R": begin
          ring_rst_n = 1'b0;
          repeat (count)
            ring_step();
          ring_rst_n = 1'b1;
          earliest = ring_edges + int'(first) - 1;
        end

        "W": begin
          ring_shift = 1'b1;
          for (int bit_index = 0; bit_index < 69; bit_index++) begin
            ring_in = bit_index < 63 ? first[bit_index] : 1'b0;
            if (bit_index < 68)
              ring_step();
          end
          ring_step();
          ring_shift = 1'b0;
          ring_in = 1'b0;
          ring_update = 1'b1;
          ring_step();
          ring_update = 1'b0;
        end

        "U": begin
          ring_update = 1'b1;
          ring_step();
          ring_update = 1'b0;
        end

        "K": begin
          ring_capture = 1'b1;
          ring_step();
          ring_capture = 1'b0;
        end

        "C": begin
          ring_capture = 1'b1;
          ring_step();
          ring_capture = 1'b0;
          ring_shift = 1'b1;
          ring_in = 1'b0;
          for (int bit_index = 0; bit_index < 69; bit_index++) begin
            read_back[bit_index] = ring_out;
            if (bit_index < 68)
              ring_step();
          end
          ring_step();
          ring_shift = 1'b0;
          matches_first = (read_back & second[68:0]) === (first[68:0] & second[68:0]);
          matches_third = count != 0 && (read_back & second[68:0]) === (third[68:0] & second[68:0]);
          if (!matches_first && !matches_third)
            report_error($sformatf("ring capture at core cycle %0d: expected %018h%s mask %018h, got %018h",
                                   clk_edges, first[68:0],
                                   count != 0 ? $sformatf(" or %018h", third[68:0]) : "", second[68:0],
                                   read_back));
          else if (count != 0)
            take_outcome(matches_third, $sformatf("ring capture at core cycle %0d", clk_edges));
        end

        default: ;
      endcase
      ring_busy = 1'b0;
    end
  end

  // OUTPUT CHECK
  int          out_cycle;
  bit          in_block;
  bit          skipping;
  int          open_cycle;
  int          open_words;
  int          live_block[$];
  int          live_alt[$];
  bit          new_setting_seen;
  int          quiet_cycles;
  bit          block_seen[$];
  int          block_latency[$];
  int          block_words[$];

  function automatic string block_name(int block);
    return $sformatf("block %0d (%c) from cycle %0d", block, block_kind[block], block_cycle[block]);
  endfunction

  function automatic void open_block(int cycle);
    live_block.delete();
    live_alt.delete();
    for (int block = 0; block < block_cycle.size(); block++) begin
      int alternatives;
      if (block_seen[block] || block_kind[block] == "d")
        continue;
      alternatives = block_kind[block] == "p" ? 1 : block_alt_count[block];
      for (int alt = 0; alt < alternatives; alt++)
        if (block_cycle[block] + alt_latency[block_alt_first[block] + alt] == cycle) begin
          live_block.push_back(block);
          live_alt.push_back(alt);
        end
    end

    // name the exact or the nearest unseen start in the message
    if (live_block.size() == 0) begin
      string found;
      int    distance;
      found = "no expected block";
      distance = -1;
      for (int block = 0; block < block_cycle.size(); block++)
        for (int alt = 0; alt < block_alt_count[block]; alt++) begin
          int expected;
          int gap;
          expected = block_cycle[block] + alt_latency[block_alt_first[block] + alt];
          gap = expected > cycle ? expected - cycle : cycle - expected;
          if (gap == 0) begin
            found = block_seen[block] ? {block_name(block), ", already seen"} : block_name(block);
            distance = 0;
          end else if (!block_seen[block] && (distance < 0 || gap < distance)) begin
            found = $sformatf("no expected block (nearest: %s, due at cycle %0d)", block_name(block), expected);
            distance = gap;
          end
        end
      report_error($sformatf("cycle %0d: output start matches %s", cycle, found));
      skipping = 1'b1;
      return;
    end

    in_block = 1'b1;
    open_cycle = cycle;
    open_words = 0;
  endfunction

  function automatic void take_word(int cycle);
    int    keep_block[$];
    int    keep_alt[$];
    string reason;
    reason = "";

    foreach (live_block[n]) begin
      int alt;
      int word;
      alt = block_alt_first[live_block[n]] + live_alt[n];
      word = alt_word_first[alt] + open_words;
      if (open_words >= alt_words[alt]) begin
        if (reason == "")
          reason = $sformatf("cycle %0d: %s alternative %0d has %0d words, got one more",
                             cycle, block_name(live_block[n]), live_alt[n], alt_words[alt]);
      end else if (word_checked[word] &&
                   (sym_out_data !== word_data[word] || sym_out_phase !== word_phase[word])) begin
        if (reason == "")
          reason = $sformatf("cycle %0d: %s alternative %0d word %0d: expected %016h %010h, got %016h %010h",
                             cycle, block_name(live_block[n]), live_alt[n], open_words,
                             word_data[word], word_phase[word], sym_out_data, sym_out_phase);
      end else begin
        keep_block.push_back(live_block[n]);
        keep_alt.push_back(live_alt[n]);
      end
    end

    if (keep_block.size() == 0) begin
      report_error(reason);
      in_block = 1'b0;
      skipping = 1'b1;
      return;
    end
    live_block = keep_block;
    live_alt = keep_alt;
    open_words++;
  endfunction

  function automatic void close_block(int cycle);
    int block;
    int alt;
    bit old_complete;
    bit new_complete;
    block = -1;
    old_complete = 1'b0;
    new_complete = 1'b0;
    in_block = 1'b0;

    foreach (live_block[n]) begin
      int words;
      words = alt_words[block_alt_first[live_block[n]] + live_alt[n]];
      if (open_words == words || (block_kind[live_block[n]] == "p" && open_words < words)) begin
        if (block < 0)
          block = live_block[n];
        if (live_block[n] == block) begin
          old_complete |= live_alt[n] == 0;
          new_complete |= live_alt[n] == 1;
        end
      end
    end

    if (block < 0) begin
      alt = block_alt_first[live_block[0]] + live_alt[0];
      report_error($sformatf("cycle %0d: %s alternative %0d ended after %0d words, expected %0d",
                             cycle, block_name(live_block[0]), live_alt[0], open_words, alt_words[alt]));
      return;
    end

    // a block that matches both settings says nothing about the switch
    if (block_kind[block] == "e") begin
      if (old_complete != new_complete)
        take_outcome(new_complete, block_name(block));
    end else begin
      if (new_complete && !old_complete)
        new_setting_seen = 1'b1;
      if (old_complete && !new_complete && new_setting_seen && block_alt_count[block] == 2 &&
          block_kind[block] != "p")
        report_error($sformatf("cycle %0d: %s has the old setting after a block with the new one",
                               cycle, block_name(block)));
    end

    block_seen[block] = 1'b1;
    block_latency[block] = open_cycle - block_cycle[block];
    block_words[block] = open_words;
  endfunction

  function automatic void check_output(int cycle);
    logic valid;
    logic start;
    valid = sym_out_valid;
    start = sym_out_start;

    if ($isunknown({valid, start})) begin
      report_error($sformatf("cycle %0d: output valid %b start %b", cycle, valid, start));
      return;
    end
    quiet_cycles = valid || start ? 0 : quiet_cycles + 1;

    if (in_block && (!valid || start))
      close_block(cycle);
    if (skipping && (!valid || start))
      skipping = 1'b0;

    if (skipping)
      return;
    if (!in_block && start && !valid) begin
      report_error($sformatf("cycle %0d: output start without valid", cycle));
      return;
    end
    if (!in_block && valid && !start) begin
      report_error($sformatf("cycle %0d: valid output word outside any block", cycle));
      skipping = 1'b1;
      return;
    end
    if (!in_block && valid && start)
      open_block(cycle);
    if (in_block)
      take_word(cycle);
  endfunction

  // outputs change on the rising edge, so the falling edge after rising edge t samples cycle t
  always @(posedge clk)
    clk_edges++;

  always @(negedge clk) begin
    out_cycle = clk_edges - 1;
    if (out_cycle >= check_from)
      check_output(out_cycle);
  end

  // PILOT QUEUE OCCUPANCY
  // The entries in use are the queue's write pointer less the keep pointer of the read side. Sign-off
  // rejects a bench that reaches inside the design, so the probe is built only with QUEUE_PROBE defined.
  localparam int QUEUE_ENVELOPE_BOUND = 31;

  int queue_highest;
  int queue_highest_bound;

  function automatic int ceil_div(int value, int divisor);
    return value <= 0 ? 0 : (value + divisor - 1) / divisor;
  endfunction

  // The bound takes the smaller spacing and the longer trailing offset of the two setting banks, which
  // covers every pair of settings in flight.
  function automatic int queue_bound(int delay, int spacing, int trailing);
    int bound;
    bound = ceil_div(delay + trailing + spacing - 4, spacing + 1) + ceil_div(delay + trailing - 4, spacing + 1);
    return bound < QUEUE_ENVELOPE_BOUND ? bound : QUEUE_ENVELOPE_BOUND;
  endfunction

`ifdef QUEUE_PROBE
  always @(negedge clk) begin
    int occupancy;
    int spacing;
    int trailing;
    int bound;
    if (dut.rst === 1'b0) begin
      spacing = 1 << 30;
      trailing = 0;
      for (int bank = 0; bank < 2; bank++) begin
        int offset;
        offset = int'($signed(dut.cfg_offset[bank]));
        if ((8 << dut.cfg_spacing[bank]) < spacing)
          spacing = 8 << dut.cfg_spacing[bank];
        if (ceil_div(-offset, 4) > trailing)
          trailing = ceil_div(-offset, 4);
      end
      bound = queue_bound(4 * int'(dut.cfg_k) + 4, spacing, trailing);

      // A keep pointer ahead of the write pointer reads as 33 or more.
      occupancy = int'(6'(dut.u_queue.write_ptr - dut.keep_ptr));
      if (occupancy > bound) begin
        report_error($sformatf("cycle %0d: %0d pilot queue entries in use, bound %0d", clk_edges - 1, occupancy,
                               bound));
        $error("BENCH queue occupancy %0d above bound %0d at cycle %0d", occupancy, bound, clk_edges - 1);
      end
      if (occupancy > queue_highest) begin
        queue_highest = occupancy;
        queue_highest_bound = bound;
      end
    end
  end
`endif

  // WATCHDOG
  int watchdog_limit;
  int watchdog_cycles;

  always @(posedge clk) begin
    watchdog_cycles++;
    if (watchdog_limit > 0 && watchdog_cycles > watchdog_limit)
      stop_failed($sformatf("watchdog: no end after %0d cycles, first error: %s", watchdog_limit,
                            error_count == 0 ? "none" : first_error));
  end

  // FINAL CHECKS
  function automatic bit is_workload(string name);
    for (int start = 0; start + 8 <= name.len(); start++)
      if (name.substr(start, start + 7) == "workload")
        return 1;
    return 0;
  endfunction

  function automatic void report_figures();
    int  words;
    int  first_out;
    int  last_out;
    int  latency_min;
    int  latency_max;
    real ratio;
    words = 0;
    first_out = -1;
    last_out = -1;
    latency_min = -1;
    latency_max = -1;

    foreach (block_cycle[block]) begin
      if (!block_seen[block] || block_kind[block] == "p")
        continue;
      if (latency_min < 0 || block_latency[block] < latency_min)
        latency_min = block_latency[block];
      if (block_latency[block] > latency_max)
        latency_max = block_latency[block];
      if (block_cycle[block] < sustained_first || block_cycle[block] > sustained_last)
        continue;
      words += block_words[block];
      if (first_out < 0 || block_cycle[block] + block_latency[block] < first_out)
        first_out = block_cycle[block] + block_latency[block];
      if (block_cycle[block] + block_latency[block] + block_words[block] - 1 > last_out)
        last_out = block_cycle[block] + block_latency[block] + block_words[block] - 1;
    end

    if (words == 0) begin
      report_error("workload: no block seen in the sustained section");
      return;
    end

    // Truncate rather than round, because one missing word in a long run must not print as 1.
    ratio = $floor(1.0e6 * words / (last_out - first_out + 1)) / 1.0e6;
    $display("FIGURE words_per_cycle %0.6f", ratio);
    $display("FIGURE refine_latency_cycles %0d", latency_max - (4 * expected_k + 4));
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endfunction

  function automatic void finish_run(string test_name);
    int seen;
    seen = 0;
    if (in_block)
      close_block(out_cycle);

    foreach (block_cycle[block]) begin
      if (block_seen[block])
        seen++;
      else if (block_kind[block] == "x" || block_kind[block] == "m" || block_kind[block] == "e")
        report_error($sformatf("end: %s never appeared complete", block_name(block)));
    end
    $display("blocks expected %0d, seen %0d, output cycles %0d", block_cycle.size(), seen, out_cycle);
    if (race_outcome >= 0)
      $display("race outcome %0d, first shown by %s", race_outcome, race_witness);

    if (is_workload(test_name))
      report_figures();

`ifdef QUEUE_PROBE
    $display("BENCH queue occupancy max %0d of bound %0d", queue_highest, queue_highest_bound);
`else
    $display("BENCH queue occupancy not probed in this build");
`endif
    if (error_count != 0)
      stop_failed($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("BENCH PASS");
    $finish;
  endfunction

  // CORE DRIVER
  bit first_cycle_done;

  task automatic core_cycle(logic reset_n, logic valid, logic start, logic [63:0] data);
    if (first_cycle_done)
      @(negedge clk);
    first_cycle_done = 1'b1;
    rst_n = reset_n;
    sym_in_valid = valid;
    sym_in_start = start;
    sym_in_data = data;
  endtask

  initial begin : core_driver
    string test_name;
    byte   op;

    // start values
    rst_n = 1'b0;
    sym_in_valid = 1'b0;
    sym_in_start = 1'b0;
    sym_in_data = '0;
    error_count = 0;
    first_error = "";
    queue_highest = 0;
    queue_highest_bound = 0;
    race_outcome = -1;
    race_witness = "";
    out_cycle = -1;
    clk_edges = 0;
    in_block = 1'b0;
    skipping = 1'b0;
    new_setting_seen = 1'b0;
    quiet_cycles = 0;
    watchdog_limit = 0;
    watchdog_cycles = 0;
    first_cycle_done = 1'b0;
    check_from = 1 << 30;

    if (!$value$plusargs("test=%s", test_name))
      stop_failed("no +test=NAME given");
    read_stim({"tests/cases/", test_name, ".stim"});
    read_exp({"tests/cases/", test_name, ".exp"});
    foreach (block_cycle[block]) begin
      block_seen.push_back(1'b0);
      block_latency.push_back(0);
      block_words.push_back(0);
    end

    // Ring commands can outlast the core stimulus, and their length is added to the limit.
    watchdog_limit = stim_cycles + int'($ceil(ring_cycles * 10.0 / read_period())) + 8000;
    $display("test %s: %0d core cycles, %0d ring cycles, %0d blocks, watchdog %0d",
             test_name, stim_cycles, ring_cycles, block_cycle.size(), watchdog_limit);

    foreach (stim_op[n]) begin
      op = stim_op[n];
      case (op)
        "w": core_cycle(1'b1, stim_count[n][1], stim_count[n][0], stim_first[n][63:0]);
        "i": repeat (stim_count[n]) core_cycle(1'b1, 1'b0, 1'b0, '0);
        "c": repeat (stim_count[n]) core_cycle(1'b0, 1'b0, 1'b0, '0);
        default: begin
          ring_op.push_back(op);
          ring_count.push_back(stim_count[n]);
          ring_first.push_back(stim_first[n]);
          ring_second.push_back(stim_second[n]);
          ring_third.push_back(stim_third[n]);
        end
      endcase
    end

    // drain
    forever begin
      core_cycle(1'b1, 1'b0, 1'b0, '0);
      if (ring_op.size() != 0 || ring_busy)
        quiet_cycles = 0;
      if (quiet_cycles >= 2000)
        break;
    end
    finish_run(test_name);
  end

endmodule
