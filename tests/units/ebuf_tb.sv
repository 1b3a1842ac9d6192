// Elastic buffer unit testbench

module ebuf_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [23:0] sym_data = '0;
  logic        epoch_start = 1'b0;
  logic        epoch_frame = 1'b0;
  logic [10:0] ebuf_free;
  logic        buf_valid;
  logic        buf_ready = 1'b0;
  logic [23:0] buf_sample;
  logic        buf_set;
  logic        buf_frame;

  always #5 clk = ~clk;

  msd_ebuf dut (
    .core_clk        (clk),
    .core_rst_n_s    (rst_n),
    .scan_en         (1'b0),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .epoch_start     (epoch_start),
    .epoch_frame     (epoch_frame),
    .ebuf_free       (ebuf_free),
    .buf_valid       (buf_valid),
    .buf_ready       (buf_ready),
    .buf_sample      (buf_sample),
    .buf_set         (buf_set),
    .buf_frame       (buf_frame)
  );

  // Expected symbols as {first, frame, set, sample}
  // The first symbol of an epoch shows as a change of set.
  logic [26:0] expected [$];
  int          errors = 0;
  int          received = 0;
  int          epoch = -1;
  bit          next_first = 1'b0;
  bit          next_frame = 1'b0;
  int          ready_percent = 50;
  int          stored = 0;
  int          reader_epoch = -1;
  logic        last_set = 1'b1;
  logic        buf_epoch_first;

  assign buf_epoch_first = buf_set != last_set;

  // Check each symbol taken
  always @(posedge clk) begin
    if (rst_n && buf_valid && buf_ready) begin
      if (expected.size() == 0) begin
        $display("FAIL symbol %h with none expected", buf_sample);
        errors++;
      end else if ({buf_epoch_first, buf_frame, buf_set, buf_sample} !== expected[0]) begin
        $display("FAIL symbol %0d: got first %b frame %b set %b sample %h, expected %h",
                 received, buf_epoch_first, buf_frame, buf_set, buf_sample, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end

      if (buf_epoch_first) begin
        reader_epoch++;
      end

      last_set <= buf_set;

      received++;
    end
  end

  // Drive the consumer
  always @(negedge clk) begin
    buf_ready <= ($urandom_range(99) < ready_percent);
  end

  task automatic send_symbol();
    @(negedge clk);
    sym_valid = 1'b1;
    sym_data = 24'($urandom);
    expected.push_back({next_first, next_frame, epoch[0], sym_data});
    next_first = 1'b0;
    next_frame = 1'b0;
    stored++;
    @(negedge clk);
    sym_valid = 1'b0;
  endtask

  // Hold a block end while the search is two epochs behind, as the table sets make the input stage do
  task automatic send_epoch(input bit frame);
    while (epoch + 1 - reader_epoch > 2) begin
      @(negedge clk);
    end

    @(negedge clk);
    epoch_start = 1'b1;
    epoch_frame = frame;
    epoch++;
    next_first = 1'b1;
    next_frame = frame;
    @(negedge clk);
    epoch_start = 1'b0;
    epoch_frame = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int cycles = 0;

    while (expected.size() != 0 && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end

    idle(8);

    if (expected.size() != 0) begin
      $display("FAIL %0d symbols never left the buffer", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic reset();
    @(negedge clk);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    expected.delete();
    epoch = -1;
    reader_epoch = -1;
    last_set = 1'b1;
    stored = 0;
  endtask

  int symbols;
  int pad_before;

  initial begin
    reset();
    @(negedge clk);

    if (ebuf_free != 11'd1024) begin
      $display("FAIL free slots after reset %0d", ebuf_free);
      errors++;
    end

    // Pairs and flushed half words
    $display("ebuf_tb: pairs and flushes");
    ready_percent = 100;
    send_epoch(1'b1);

    repeat (5) begin
      send_symbol();
    end

    send_epoch(1'b0);
    send_symbol();
    send_epoch(1'b0);
    send_symbol();
    send_symbol();
    send_epoch(1'b1);
    send_symbol();
    send_epoch(1'b0);
    send_symbol();
    send_symbol();
    send_symbol();
    send_epoch(1'b1);
    drain();

    // Free slots while the reader stands still
    // Every section ends with a block end, which opens the epoch of the next section.
    $display("ebuf_tb: fill to the last slot");
    ready_percent = 0;
    idle(4);

    if (ebuf_free != 11'd1024) begin
      $display("FAIL free slots when empty %0d", ebuf_free);
      errors++;
    end

    symbols = 0;

    // The reader holds two words outside the memories
    while (ebuf_free > 11'd1) begin
      pad_before = int'(ebuf_free);
      send_symbol();
      symbols++;

      if (symbols > 8 && int'(ebuf_free) != pad_before - 1) begin
        $display("FAIL free slots went from %0d to %0d", pad_before, ebuf_free);
        errors++;
      end
    end

    if (symbols != 1027) begin
      $display("FAIL %0d samples filled the buffer, expected 1027", symbols);
      errors++;
    end

    send_epoch(1'b0);

    if (ebuf_free != 11'd0) begin
      $display("FAIL free slots %0d after the last flush", ebuf_free);
      errors++;
    end

    ready_percent = 30;
    drain();

    if (ebuf_free != 11'd1024) begin
      $display("FAIL free slots %0d after draining", ebuf_free);
      errors++;
    end

    // Random epochs, gaps and consumer stalls across many wraps
    $display("ebuf_tb: random traffic");

    for (int round = 0; round < 200; round++) begin
      ready_percent = $urandom_range(5, 100);
      symbols = $urandom_range(1, 40);

      for (int n = 0; n < symbols; n++) begin
        while (ebuf_free < 11'd4) begin
          @(negedge clk);
        end

        send_symbol();

        if ($urandom_range(3) == 0) begin
          idle($urandom_range(3));
        end
      end

      send_epoch($urandom_range(3) == 0);
    end

    ready_percent = 60;
    drain();

    // Reset with symbols inside
    $display("ebuf_tb: reset with data inside");
    ready_percent = 0;
    send_epoch(1'b1);

    repeat (9) begin
      send_symbol();
    end

    reset();
    ready_percent = 100;
    idle(8);

    if (buf_valid || ebuf_free != 11'd1024) begin
      $display("FAIL buffer not empty after reset");
      errors++;
    end

    send_epoch(1'b0);
    send_symbol();
    send_symbol();
    send_symbol();
    send_epoch(1'b1);
    drain();

    $display("ebuf_tb: %0d symbols checked", received);

    if (errors == 0) begin
      $display("ebuf_tb: PASS");
    end else begin
      $display("ebuf_tb: FAIL with %0d errors", errors);
    end

    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $display("ebuf_tb: FAIL by time-out");
    $finish;
  end

endmodule
