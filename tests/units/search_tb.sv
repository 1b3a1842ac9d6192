// Search and list insertion testbench

module search_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  // Pre-stage period, the shortest symbol in cycles
  localparam int PERIOD = 8;
  localparam int SHORT_RESET_OFFSETS = 24;

  localparam int VECTOR_WORDS = 1 << 17;
  localparam int MAX_SYMBOLS = 2000;
  localparam int TIMEOUT_CYCLES = 400000;
  localparam logic [17:0] MSAT = 18'h3FFFF;

  // Run settings
  typedef struct {
    string name;
    int    valid_percent;
    int    write_gap_percent;
    int    capacity;
    int    drain_percent;
    bit    check_rate;
    bit    short_symbols;
  } run_t;

  logic        core_clk = 1'b0;
  logic        core_rst_n_s = 1'b0;
  logic        scan_en = 1'b0;

  logic        buf_valid = 1'b0;
  wire         buf_ready;
  logic [23:0] buf_sample = '0;
  logic        buf_set = 1'b0;
  logic        buf_frame = 1'b0;

  logic        tbl_write = 1'b0;
  logic        tbl_set = 1'b0;
  logic        tbl_co = 1'b0;
  logic [3:0]  tbl_index = '0;
  logic [25:0] tbl_entry = '0;
  logic        tbl_done = 1'b0;
  logic [17:0] tbl_radius = '0;
  logic [7:0]  tbl_llr_scale = '0;
  wire  [1:0]  table_busy;

  logic [7:0]  lstore_free = '0;

  wire         cand_valid;
  wire         cand_first;
  wire         cand_last;
  wire  [7:0]  cand1_pair;
  wire  [17:0] cand1_metric;
  wire  [7:0]  cand2_pair;
  wire  [17:0] cand2_metric;
  wire  [17:0] cand_radius;
  wire         cand_frame;
  wire  [7:0]  cand_llr_scale;

  wire          snap_valid;
  logic         snap_ready = 1'b0;
  wire  [127:0] snap_pair;
  wire  [287:0] snap_metric;
  wire          snap_frame;
  wire  [7:0]   snap_llr_scale;

  msd_search #(.LANES(LANES)) u_search (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .buf_valid      (buf_valid),
    .buf_ready      (buf_ready),
    .buf_sample     (buf_sample),
    .buf_set        (buf_set),
    .buf_frame      (buf_frame),
    .tbl_write      (tbl_write),
    .tbl_set        (tbl_set),
    .tbl_co         (tbl_co),
    .tbl_index      (tbl_index),
    .tbl_entry      (tbl_entry),
    .tbl_done       (tbl_done),
    .tbl_radius     (tbl_radius),
    .tbl_llr_scale  (tbl_llr_scale),
    .table_busy     (table_busy),
    .lstore_free    (lstore_free),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .cand1_pair     (cand1_pair),
    .cand1_metric   (cand1_metric),
    .cand2_pair     (cand2_pair),
    .cand2_metric   (cand2_metric),
    .cand_radius    (cand_radius),
    .cand_frame     (cand_frame),
    .cand_llr_scale (cand_llr_scale)
  );

  msd_insert u_insert (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .cand1_pair     (cand1_pair),
    .cand1_metric   (cand1_metric),
    .cand2_pair     (cand2_pair),
    .cand2_metric   (cand2_metric),
    .cand_radius    (cand_radius),
    .cand_frame     (cand_frame),
    .cand_llr_scale (cand_llr_scale),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale)
  );

  always #3.571 core_clk = ~core_clk;

  // Vectors
  // Consecutive records with equal tables and R0 form one epoch, so that a
  // stream of symbols runs through one table set.
  logic [63:0] vectors [VECTOR_WORDS];
  int          epoch_count;
  logic [17:0] epoch_radius [MAX_SYMBOLS];
  logic [7:0]  epoch_scale [MAX_SYMBOLS];
  logic [25:0] epoch_table [MAX_SYMBOLS][32];
  int          symbol_total;
  int          symbol_epoch [MAX_SYMBOLS];
  logic [23:0] symbol_sample [MAX_SYMBOLS];
  int          symbol_issued [MAX_SYMBOLS];
  int          symbol_length [MAX_SYMBOLS];
  logic [25:0] symbol_list [MAX_SYMBOLS][16];
  logic [63:0] symbol_cycle [MAX_SYMBOLS][12];

  task automatic load_vectors(input string path);
    int words;
    int base;
    bit same;
    $readmemh(path, vectors);
    symbol_total = int'(vectors[0][31:0]);
    words = int'(vectors[0][47:32]);
    if (int'(vectors[0][55:48]) != LANES || words != 64 || symbol_total > MAX_SYMBOLS) begin
      $fatal(1, "search_tb: %s holds %0d records of %0d words for %0d lanes", path,
             symbol_total, words, vectors[0][55:48]);
    end
    epoch_count = 0;
    for (int n = 0; n < symbol_total; n++) begin
      base = 1 + n * words;
      same = (n > 0) && (vectors[base + 1][17:0] == epoch_radius[epoch_count - 1]);
      for (int k = 0; k < 32; k++) begin
        same = same && (vectors[base + 4 + k][25:0] == epoch_table[epoch_count - 1][k]);
      end
      if (!same) begin
        epoch_radius[epoch_count] = vectors[base + 1][17:0];
        epoch_scale[epoch_count] = 8'(epoch_count * 37 + 11);
        for (int k = 0; k < 32; k++) begin
          epoch_table[epoch_count][k] = vectors[base + 4 + k][25:0];
        end
        epoch_count++;
      end
      symbol_epoch[n] = epoch_count - 1;
      symbol_sample[n] = vectors[base][23:0];
      symbol_issued[n] = int'(vectors[base + 2][7:0]);
      symbol_length[n] = int'(vectors[base + 2][15:8]);
      for (int k = 0; k < 16; k++) begin
        symbol_list[n][k] = vectors[base + 36 + k][25:0];
      end
      for (int i = 0; i < 12; i++) begin
        symbol_cycle[n][i] = vectors[base + 52 + i];
      end
    end
    for (int n = 0; n < symbol_total; n++) begin
      if (symbol_length[n] != ((symbol_issued[n] > PERIOD) ? symbol_issued[n] : PERIOD)) begin
        $fatal(1, "search_tb: symbol %0d of %s lasts %0d cycles with %0d issued, not max(%0d, issued)",
               n, path, symbol_length[n], symbol_issued[n], PERIOD);
      end
    end
    $display("search_tb: %0d symbols in %0d epochs from %s", symbol_total, epoch_count, path);
  endtask

  // Run state
  run_t run;
  int   cycle;
  int   errors;
  int   checks;
  int   epochs_started;
  int   symbols_checked;
  int   held_lists;
  int   gap_cycles;
  int   issue_cycles;
  int   symbols_taken;
  int   cand_symbol;
  int   cand_index;
  int   expected_issue_cycles;
  bit   running;
  bit   buf_taken;
  bit   snap_taken;

  // A short-symbol run puts every symbol into the first epoch with R0 = 0,
  // so that nothing issues, every list stays empty and every symbol takes
  // PERIOD cycles.
  function automatic int epoch_of(input int n);
    return run.short_symbols ? 0 : symbol_epoch[n];
  endfunction

  function automatic int run_epochs();
    return run.short_symbols ? 1 : epoch_count;
  endfunction

  function automatic int issued_of(input int n);
    return run.short_symbols ? 0 : symbol_issued[n];
  endfunction

  function automatic logic [25:0] list_of(input int n, input int k);
    return run.short_symbols ? {8'd0, MSAT} : symbol_list[n][k];
  endfunction

  function automatic int symbol_duration(input int n);
    return run.short_symbols ? PERIOD : symbol_length[n];
  endfunction

  function automatic bit symbol_frame(input int n);
    return (n % 5) == 0;
  endfunction

  // Table builder: an epoch's set is written once the set is released
  // Every stimulus changes at the falling edge, away from the sampling edge.
  task automatic build_tables();
    for (int e = 0; e < run_epochs(); e++) begin
      @(negedge core_clk);
      while (table_busy[e % 2]) begin
        @(negedge core_clk);
      end
      epochs_started = e + 1;
      for (int k = 0; k < 32; k++) begin
        while ($urandom_range(99) < run.write_gap_percent) begin
          @(negedge core_clk);
        end
        tbl_write = 1'b1;
        tbl_set = 1'(e % 2);
        tbl_co = (k >= 16);
        tbl_index = 4'(k % 16);
        tbl_entry = epoch_table[e][k];
        @(negedge core_clk);
        tbl_write = 1'b0;
      end
      tbl_done = 1'b1;
      tbl_radius = run.short_symbols ? 18'd0 : epoch_radius[e];
      tbl_llr_scale = epoch_scale[e];
      @(negedge core_clk);
      tbl_done = 1'b0;
    end
  endtask

  // Buffer: symbols of an epoch appear only after its table build began
  always @(posedge core_clk) begin
    buf_taken = buf_valid & buf_ready;
    snap_taken = snap_valid & snap_ready;
  end

  task automatic send_symbols();
    int n;
    n = 0;
    while (n < symbol_total) begin
      @(negedge core_clk);
      if (buf_valid && buf_taken) begin
        n++;
      end
      if (n < symbol_total && epochs_started > epoch_of(n)
          && (buf_valid || $urandom_range(99) < run.valid_percent)) begin
        buf_valid = 1'b1;
        buf_sample = symbol_sample[n];
        buf_set = 1'(epoch_of(n) % 2);
        buf_frame = symbol_frame(n);
      end else begin
        buf_valid = 1'b0;
      end
    end
  endtask

  // List store: takes a snapshot within four cycles and drains at random
  task automatic check_list(input int n);
    for (int k = 0; k < 16; k++) begin
      checks++;
      if ({snap_pair[k * 8 +: 8], snap_metric[k * 18 +: 18]} !== list_of(n, k)) begin
        errors++;
        if (errors <= 20) begin
          $display("search_tb: %s symbol %0d entry %0d is (%0d, %0d), expected (%0d, %0d)",
                   run.name, n, k, snap_pair[k * 8 +: 8], snap_metric[k * 18 +: 18],
                   list_of(n, k)[25:18], list_of(n, k)[17:0]);
        end
      end
    end
    checks++;
    if (snap_frame !== symbol_frame(n) || snap_llr_scale !== epoch_scale[epoch_of(n)]) begin
      errors++;
      $display("search_tb: %s symbol %0d has frame %0b and scale %0d", run.name, n, snap_frame, snap_llr_scale);
    end
  endtask

  // Best two of every issue cycle, and the first and last flags
  always @(posedge core_clk) begin
    if (running && core_rst_n_s && cand_valid) begin
      if (cand_first) begin
        cand_index = 0;
      end
      checks++;
      if (cand_first !== (cand_index == 0) || cand_last !== (cand_index == symbol_duration(cand_symbol) - 1)) begin
        errors++;
        $display("search_tb: %s symbol %0d result cycle %0d has first %0b and last %0b",
                 run.name, cand_symbol, cand_index, cand_first, cand_last);
      end
      if (cand_index < issued_of(cand_symbol)) begin
        checks++;
        if ({cand2_pair, cand2_metric, cand1_pair, cand1_metric} !== symbol_cycle[cand_symbol][cand_index][51:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("search_tb: %s symbol %0d cycle %0d best two (%0d, %0d) (%0d, %0d), expected (%0d, %0d) (%0d, %0d)",
                     run.name, cand_symbol, cand_index, cand1_pair, cand1_metric, cand2_pair, cand2_metric,
                     symbol_cycle[cand_symbol][cand_index][25:18], symbol_cycle[cand_symbol][cand_index][17:0],
                     symbol_cycle[cand_symbol][cand_index][51:44], symbol_cycle[cand_symbol][cand_index][43:26]);
          end
        end
      end
      cand_index++;
      if (cand_last) begin
        cand_symbol++;
      end
    end
  end

  task automatic take_snapshots();
    int wait_cycles;
    while (symbols_checked < symbol_total) begin
      @(negedge core_clk);
      if (snap_ready && snap_taken) begin
        snap_ready = 1'b0;
        held_lists++;
        symbols_checked++;
        if (symbols_checked % 64 == 0) begin
          $display("search_tb: %s %0d of %0d lists checked at cycle %0d", run.name, symbols_checked, symbol_total, cycle);
        end
      end
      if (snap_valid && !snap_ready) begin
        if (wait_cycles == 0) begin
          check_list(symbols_checked);
          snap_ready = 1'b1;
          wait_cycles = $urandom_range(3);
        end else begin
          wait_cycles--;
        end
      end else if (!snap_valid) begin
        wait_cycles = $urandom_range(3);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (running && held_lists > 0 && $urandom_range(99) < run.drain_percent) begin
      held_lists--;
    end
    lstore_free <= 8'(run.capacity - held_lists - int'(snap_valid));
  end

  // Overflow, protocol and unknown-value checks
  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n_s) begin
      if ($isunknown({buf_ready, table_busy, cand_valid, cand_first, cand_last, snap_valid})) begin
        errors++;
        $display("search_tb: unknown control output at cycle %0d", cycle);
      end
      if (held_lists + int'(snap_valid) > run.capacity) begin
        errors++;
        $display("search_tb: list store overflow at cycle %0d", cycle);
      end
      if (cand_valid && cand_last && snap_valid && !snap_ready) begin
        errors++;
        $display("search_tb: snapshot overwritten at cycle %0d", cycle);
      end
    end
  end

  // Rate: count idle issue cycles between two symbols of one epoch
  // At an epoch change the next set may still be in the building, so a
  // wait there is not the search's.
  always @(posedge core_clk) begin
    if (running && core_rst_n_s) begin
      if (u_search.issue_valid) begin
        issue_cycles++;
      end else if (symbols_taken > 0 && symbols_taken < symbol_total
                   && epoch_of(symbols_taken) == epoch_of(symbols_taken - 1)) begin
        gap_cycles++;
      end
      if (u_search.result_take) begin
        symbols_taken++;
      end
    end
  end

  // One-cycle reset into a busy search
  // Every valid flag clears in the first cycle of a reset, however short, so no candidate
  // and no snapshot may follow it while the buffer offers nothing and no table is built.
  task automatic short_reset(input int offset);
    int unsigned seen;
    run = '{name: "short-reset", valid_percent: 100, write_gap_percent: 0, capacity: 120,
            drain_percent: 100, check_rate: 1'b0, short_symbols: 1'b0};
    core_rst_n_s <= 1'b0;
    running = 1'b0;
    held_lists = 0;
    repeat (4) @(posedge core_clk);
    core_rst_n_s <= 1'b1;
    epochs_started = 0;
    symbols_checked = 0;
    cand_symbol = 0;
    cand_index = 0;

    // Run the drivers until the second symbol is taken, then the offset
    fork
      begin
        fork
          build_tables();
          send_symbols();
          take_snapshots();
        join
      end
      begin
        wait (symbols_taken_reset == 2);
        repeat (offset) @(posedge core_clk);
      end
    join_any
    disable fork;

    // Stop the inputs and reset for one cycle
    @(negedge core_clk);
    buf_valid = 1'b0;
    tbl_write = 1'b0;
    tbl_done = 1'b0;
    snap_ready = 1'b1;
    core_rst_n_s = 1'b0;
    @(negedge core_clk);
    core_rst_n_s = 1'b1;

    seen = 0;
    repeat (64) begin
      @(posedge core_clk);
      seen += int'(cand_valid === 1'b1) + int'(snap_valid === 1'b1);
    end
    checks++;
    if (seen != 0) begin
      errors++;
      $display("search_tb: one-cycle reset %0d cycles after the second symbol: %0d candidate or snapshot cycles after it",
               offset, seen);
    end
  endtask

  // Count the symbols that the search takes since the last long reset
  int unsigned symbols_taken_reset = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      symbols_taken_reset <= 0;
    end else if (u_search.result_take) begin
      symbols_taken_reset <= symbols_taken_reset + 1;
    end
  end

  task automatic run_once(input run_t settings);
    run = settings;
    $display("search_tb: run %s at %0d lanes", run.name, LANES);
    core_rst_n_s <= 1'b0;
    running = 1'b0;
    held_lists = 0;
    repeat (4) @(posedge core_clk);
    core_rst_n_s <= 1'b1;
    epochs_started = 0;
    symbols_checked = 0;
    gap_cycles = 0;
    issue_cycles = 0;
    symbols_taken = 0;
    cand_symbol = 0;
    cand_index = 0;
    running = 1'b1;
    fork
      build_tables();
      send_symbols();
      take_snapshots();
    join
    repeat (20) @(posedge core_clk);
    running = 1'b0;
    expected_issue_cycles = 0;
    for (int n = 0; n < symbol_total; n++) begin
      expected_issue_cycles += symbol_duration(n);
    end
    checks++;
    if (issue_cycles != expected_issue_cycles) begin
      errors++;
      $display("search_tb: %s took %0d issue cycles, expected %0d", run.name, issue_cycles, expected_issue_cycles);
    end
    if (run.check_rate) begin
      checks++;
      if (gap_cycles != 0) begin
        errors++;
        $display("search_tb: %s has %0d cycles without a symbol at full rate", run.name, gap_cycles);
      end
    end
    $display("search_tb: run %s done, %0d issue cycles, %0d idle, %0d errors so far",
             run.name, issue_cycles, gap_cycles, errors);
  endtask

  initial begin
    string path;
    run_t settings;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/units/search.hex";
    end
    load_vectors(path);
    errors = 0;
    checks = 0;

    settings = '{name: "full-rate", valid_percent: 100, write_gap_percent: 0, capacity: 120,
                 drain_percent: 100, check_rate: 1'b1, short_symbols: 1'b0};
    run_once(settings);

    settings = '{name: "stalls", valid_percent: 60, write_gap_percent: 30, capacity: 3,
                 drain_percent: 8, check_rate: 1'b0, short_symbols: 1'b0};
    run_once(settings);

    settings = '{name: "short-symbols", valid_percent: 100, write_gap_percent: 0, capacity: 120,
                 drain_percent: 100, check_rate: 1'b1, short_symbols: 1'b1};
    run_once(settings);

    $display("search_tb: one-cycle resets at %0d offsets", SHORT_RESET_OFFSETS);
    for (int offset = 0; offset < SHORT_RESET_OFFSETS; offset++) begin
      short_reset(offset);
    end

    $display("search_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("search_tb: PASS");
    end else begin
      $error("search_tb: FAIL");
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT_CYCLES) @(posedge core_clk);
    $fatal(1, "search_tb: time-out after %0d cycles, %0d of %0d lists checked", TIMEOUT_CYCLES, symbols_checked, symbol_total);
  end

endmodule
