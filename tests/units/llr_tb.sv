// List store and LLR unit testbench

module llr_tb;

  localparam int RECORD_WORDS = 18;
  localparam int MAX_WORDS = 1 << 14;
  localparam logic [17:0] MSAT = 18'h3FFFF;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         snap_valid = 1'b0;
  logic         snap_ready;
  logic [127:0] snap_pair = '0;
  logic [287:0] snap_metric = '0;
  logic         snap_frame = 1'b0;
  logic [7:0]   snap_llr_scale = '0;
  logic [7:0]   lstore_free;
  logic         llr_room;
  logic         list_start;
  logic         list_valid;
  logic         list_first;
  logic         list_last;
  logic [87:0]  list_entries;
  logic         list_frame;
  logic [7:0]   list_scale;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;

  always #5 clk = ~clk;

  msd_lstore u_lstore (
    .core_clk       (clk),
    .core_rst_n_s   (rst_n),
    .scan_en        (1'b0),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale),
    .lstore_free    (lstore_free),
    .llr_room       (llr_room),
    .list_start     (list_start),
    .list_valid     (list_valid),
    .list_first     (list_first),
    .list_last      (list_last),
    .list_entries   (list_entries),
    .list_frame     (list_frame),
    .list_scale     (list_scale)
  );

  msd_llr u_llr (
    .core_clk      (clk),
    .core_rst_n_s  (rst_n),
    .scan_en       (1'b0),
    .list_start    (list_start),
    .llr_room      (llr_room),
    .list_valid    (list_valid),
    .list_first    (list_first),
    .list_last     (list_last),
    .list_entries  (list_entries),
    .list_frame    (list_frame),
    .list_scale    (list_scale),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  logic [63:0] vectors [MAX_WORDS];
  logic [31:0] expected [$];
  int          errors = 0;
  int          received = 0;
  int          ready_percent = 100;
  int          gap_percent = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_data;

  // Check every word taken and the stream rules
  always @(posedge clk) begin
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $display("FAIL word %h with none expected", m_axis_tdata);
        errors++;
      end else begin
        if (m_axis_tdata !== expected[0]) begin
          $display("FAIL word %0d: got %h, expected %h", received, m_axis_tdata, expected[0]);
          errors++;
        end

        void'(expected.pop_front());
      end

      received++;
    end

    if (rst_n && held_valid && (!m_axis_tvalid || m_axis_tdata !== held_data)) begin
      $display("FAIL valid or data changed before the transfer");
      errors++;
    end

    held_valid <= rst_n && m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
  end

  // Drive the decoder, with a stall until a chosen cycle
  longint cycle = 0;
  longint stall_until = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    m_axis_tready <= (cycle >= stall_until) && ($urandom_range(99) < ready_percent);
  end

  // Reference soft-bit word, from the least metrics without using the order of the list
  function automatic logic [31:0] soft_bits(input logic [127:0] pairs, input logic [287:0] metrics,
                                            input logic [7:0] scale, input logic frame);
    logic [31:0] word;
    logic [17:0] least [2];
    bit          seen [2];
    bit          any;
    int          llr;
    longint      product;

    word = {7'd0, frame, 24'd0};
    any = 1'b0;

    for (int e = 0; e < 16; e++) begin
      any |= metrics[e * 18 +: 18] != MSAT;
    end

    if (!any) begin
      return word | 32'h0200_0000;
    end

    for (int i = 0; i < 4; i++) begin
      seen[0] = 1'b0;
      seen[1] = 1'b0;

      for (int e = 0; e < 16; e++) begin
        int value;

        value = int'(pairs[e * 8 + 4 + i]);

        if (metrics[e * 18 +: 18] != MSAT && (!seen[value] || metrics[e * 18 +: 18] < least[value])) begin
          least[value] = metrics[e * 18 +: 18];
          seen[value] = 1'b1;
        end
      end

      if (!seen[0]) begin
        llr = -31;
      end else if (!seen[1]) begin
        llr = 31;
      end else begin
        product = (longint'(least[1]) - longint'(least[0])) * longint'(scale);

        if (product >= 0) begin
          llr = int'((product + 32) >>> 6);
        end else begin
          llr = -int'((-product + 32) >>> 6);
        end

        llr = llr > 31 ? 31 : llr < -31 ? -31 : llr;
      end

      word[i * 6 +: 6] = 6'(llr);
    end

    return word;
  endfunction

  // Offer one list and wait for the list store to take it
  task automatic send_list(input logic [127:0] pairs, input logic [287:0] metrics,
                           input logic [7:0] scale, input logic frame);
    int cycles;

    @(negedge clk);

    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end

    snap_pair = pairs;
    snap_metric = metrics;
    snap_llr_scale = scale;
    snap_frame = frame;
    snap_valid = 1'b1;
    expected.push_back(soft_bits(pairs, metrics, scale, frame));
    cycles = 0;
    #1;

    while (!snap_ready && cycles < 100000) begin
      @(negedge clk);
      #1;
      cycles++;
    end

    @(negedge clk);
    snap_valid = 1'b0;
    snap_pair = 'x;
    snap_metric = 'x;
  endtask

  // Random sorted list with a random number of empty entries
  task automatic random_list(output logic [127:0] pairs, output logic [287:0] metrics);
    int used;
    int metric;
    int limit;

    used = $urandom_range(3) == 0 ? $urandom_range(16) : 16;
    limit = $urandom_range(1) ? 300 : 200000;
    metric = 0;

    for (int e = 0; e < 16; e++) begin
      if (e < used) begin
        metric += $urandom_range(limit);
        metric = metric > 262142 ? 262142 : metric;
        pairs[e * 8 +: 8] = 8'($urandom);
        metrics[e * 18 +: 18] = 18'(metric);
      end else begin
        pairs[e * 8 +: 8] = 8'd0;
        metrics[e * 18 +: 18] = MSAT;
      end
    end
  endtask

  task automatic drain();
    int cycles = 0;

    while (expected.size() != 0 && cycles < 50000) begin
      @(negedge clk);
      cycles++;
    end

    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("FAIL %0d words never left", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic reset();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    #1;

    if (m_axis_tvalid) begin
      $display("FAIL m_axis_tvalid high in reset");
      errors++;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
  endtask

  logic [127:0] pairs;
  logic [287:0] metrics;
  int           records;
  int           record_words;
  string        path;

  initial begin
    reset();
    @(negedge clk);

    if (lstore_free != 8'd128) begin
      $display("FAIL free slots after reset %0d", lstore_free);
      errors++;
    end

    // Model vectors
    if ($value$plusargs("vectors=%s", path) == 0) begin
      path = "tests/cases/units/llr.hex";
    end

    for (int w = 0; w < MAX_WORDS; w++) begin
      vectors[w] = 'x;
    end

    $readmemh(path, vectors);
    records = int'(vectors[0][31:0]);
    record_words = int'(vectors[0][47:32]);

    if (records == 0 || record_words != RECORD_WORDS) begin
      $display("FAIL no usable vectors in %s", path);
      errors++;
    end

    $display("llr_tb: %0d model records", records);

    for (int r = 0; r < records; r++) begin
      int base;
      logic [31:0] model_word;

      base = 1 + r * RECORD_WORDS;

      for (int e = 0; e < 16; e++) begin
        metrics[e * 18 +: 18] = vectors[base + 1 + e][17:0];
        pairs[e * 8 +: 8] = vectors[base + 1 + e][25:18];
      end

      model_word = vectors[base + 17][31:0];

      if (soft_bits(pairs, metrics, vectors[base][7:0], vectors[base][8]) !== model_word) begin
        $display("FAIL reference disagrees with the model in record %0d", r);
        errors++;
      end

      ready_percent = r < records / 2 ? 100 : 40;
      gap_percent = r < records / 2 ? 0 : 50;
      send_list(pairs, metrics, vectors[base][7:0], vectors[base][8]);
    end

    drain();

    // Random lists with stalls on both sides
    $display("llr_tb: random lists");

    for (int n = 0; n < 2000; n++) begin
      if (n % 250 == 0) begin
        ready_percent = $urandom_range(10, 100);
        gap_percent = $urandom_range(0, 80);
      end

      random_list(pairs, metrics);
      send_list(pairs, metrics, 8'($urandom), 1'($urandom));
    end

    drain();

    // A stalled decoder fills the list store
    $display("llr_tb: decoder stalled");
    ready_percent = 100;
    gap_percent = 0;
    stall_until = cycle + 4000;

    for (int n = 0; n < 132; n++) begin
      random_list(pairs, metrics);
      send_list(pairs, metrics, 8'($urandom), 1'($urandom));
    end

    repeat (50) @(negedge clk);

    if (lstore_free != 8'd0 || cycle >= stall_until) begin
      $display("FAIL free slots %0d with the decoder stalled", lstore_free);
      errors++;
    end

    random_list(pairs, metrics);
    send_list(pairs, metrics, 8'd64, 1'b0);
    drain();

    if (lstore_free != 8'd128) begin
      $display("FAIL free slots %0d after draining", lstore_free);
      errors++;
    end

    // Core reset with words waiting
    $display("llr_tb: reset with words waiting");
    stall_until = cycle + 1000000;

    for (int n = 0; n < 10; n++) begin
      random_list(pairs, metrics);
      send_list(pairs, metrics, 8'($urandom), 1'($urandom));
    end

    repeat (30) @(negedge clk);
    reset();
    stall_until = 0;
    repeat (30) @(negedge clk);

    if (m_axis_tvalid || lstore_free != 8'd128) begin
      $display("FAIL words left after reset");
      errors++;
    end

    for (int n = 0; n < 20; n++) begin
      random_list(pairs, metrics);
      send_list(pairs, metrics, 8'($urandom), 1'($urandom));
    end

    drain();
    $display("llr_tb: %0d words checked", received);

    if (errors == 0) begin
      $display("llr_tb: PASS");
    end else begin
      $display("llr_tb: FAIL with %0d errors", errors);
    end

    $finish;
  end

  initial begin
    #20ms;
    $display("llr_tb: FAIL by time-out");
    $finish;
  end

endmodule
