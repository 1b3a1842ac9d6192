// Elastic buffer

module msd_ebuf (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic [23:0] sym_data,
  input  logic        epoch_start,
  input  logic        epoch_frame,
  output logic [10:0] ebuf_free,
  output logic        buf_valid,
  input  logic        buf_ready,
  output logic [23:0] buf_sample,
  output logic        buf_set,
  output logic        buf_frame
);

  // Pair the samples
  logic        pending;
  logic        complete_word;
  logic        lower_load;
  logic        lower_clk;
  logic        upper_clk;
  logic [23:0] lower_sample;
  logic [23:0] upper_sample;

  assign lower_load = sym_valid & ~pending;
  assign complete_word = pending & (sym_valid | epoch_start);

  msd_clock_gate u_lower_gate (
    .clk         (core_clk),
    .enable      (lower_load),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  msd_clock_gate u_upper_gate (
    .clk         (core_clk),
    .enable      (complete_word),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_sample <= sym_data;
  end

  // Flush an odd sample with an empty upper half
  always_ff @(posedge upper_clk) begin
    upper_sample <= sym_valid ? sym_data : 24'd0;
  end

  // Count the written words
  logic       write_valid;
  logic [9:0] fill_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      pending <= 1'b0;
      write_valid <= 1'b0;
      fill_word <= 10'd0;
    end else begin
      if (sym_valid) begin
        pending <= ~pending;
      end else if (epoch_start) begin
        pending <= 1'b0;
      end

      write_valid <= complete_word;

      if (write_valid) begin
        fill_word <= fill_word + 10'd1;
      end
    end
  end

  // Queue the epoch markers
  // Two markers wait here at most, because the input stage holds a block end while its table set is in use.
  logic [9:0] marker_start [4];
  logic       marker_pad [4];
  logic       marker_frame [4];
  logic [1:0] marker_head;
  logic [1:0] marker_tail;
  logic [2:0] marker_count;
  logic [9:0] epoch_word;
  logic       marker_pop;

  // Start the epoch after the word in flight or the flushed word
  assign epoch_word = fill_word + {9'd0, write_valid | pending};

  for (genvar k = 0; k < 4; k++) begin : g_marker
    logic       marker_clk;
    logic [9:0] start_word;
    logic       pad;
    logic       frame;

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (epoch_start && marker_tail == k),
      .test_enable (scan_en),
      .gated_clk   (marker_clk)
    );

    always_ff @(posedge marker_clk) begin
      start_word <= epoch_word;
      pad <= pending;
      frame <= epoch_frame;
    end

    assign marker_start[k] = start_word;
    assign marker_pad[k] = pad;
    assign marker_frame[k] = frame;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      marker_head <= 2'd0;
      marker_tail <= 2'd0;
      marker_count <= 3'd0;
    end else begin
      if (epoch_start) begin
        marker_tail <= marker_tail + 2'd1;
      end

      if (marker_pop) begin
        marker_head <= marker_head + 2'd1;
      end

      marker_count <= marker_count + {2'd0, epoch_start} - {2'd0, marker_pop};
    end
  end

  // Issue the reads
  logic [9:0]  issue_word;
  logic [1:0]  read_busy;
  logic [1:0]  capture_valid;
  logic        issue_memory;
  logic        read_issue;
  logic        write_memory;

  assign issue_memory = issue_word[0];
  assign write_memory = fill_word[0];

  // Let a write to the same memory go first
  assign read_issue = (issue_word != fill_word)
                    & ~capture_valid[issue_memory]
                    & ~read_busy[issue_memory]
                    & ~(write_valid & (write_memory == issue_memory));

  // Drive the memory controls
  logic [1:0] ram_write;
  logic [1:0] ram_enable;
  logic [7:0] ram_addr [2];

  for (genvar m = 0; m < 2; m++) begin : g_control
    assign ram_write[m] = write_valid & (write_memory == m);
    assign ram_enable[m] = ram_write[m] | (read_issue & (issue_memory == m));
    assign ram_addr[m] = ram_write[m] ? fill_word[8:1] : issue_word[8:1];
  end

  // Memories
  logic [47:0] ram_rdata [2];

  msd_sram_256x48 u_ram_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_enable[0]),
    .write   (ram_write[0]),
    .addr    (ram_addr[0]),
    .wdata   ({upper_sample, lower_sample}),
    .rdata   (ram_rdata[0])
  );

  msd_sram_256x48 u_ram_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (ram_enable[1]),
    .write   (ram_write[1]),
    .addr    (ram_addr[1]),
    .wdata   ({upper_sample, lower_sample}),
    .rdata   (ram_rdata[1])
  );

  // Capture the read words
  logic [47:0] capture_word [2];

  for (genvar m = 0; m < 2; m++) begin : g_capture
    logic        capture_clk;
    logic [47:0] word;

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (read_busy[m]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      word <= ram_rdata[m];
    end

    assign capture_word[m] = word;
  end

  // Select the next symbol
  logic [9:0]  head_word;
  logic        head_half;
  logic [9:0]  next_word;
  logic        head_memory;
  logic        source_valid;
  logic [47:0] source_word;
  logic        marker_any;
  logic        marker_second;
  logic [1:0]  marker_after;
  logic        first_symbol;
  logic        next_pad;
  logic [9:0]  next_start;
  logic        next_known;
  logic        skip_pad;
  logic        word_done;
  logic        out_load;
  logic        epoch_set;

  assign head_memory = head_word[0];
  assign next_word = head_word + 10'd1;
  assign source_valid = capture_valid[head_memory];
  assign source_word = capture_word[head_memory];
  assign marker_any = marker_count != 3'd0;
  assign marker_second = marker_count > 3'd1;
  assign marker_after = marker_head + 2'd1;

  assign first_symbol = ~head_half & marker_any & (marker_start[marker_head] == head_word);

  // Find the pad in the next epoch's marker
  assign next_known = first_symbol ? marker_second : marker_any;
  assign next_start = first_symbol ? marker_start[marker_after] : marker_start[marker_head];
  assign next_pad = first_symbol ? marker_pad[marker_after] : marker_pad[marker_head];

  assign skip_pad = ~head_half & next_known & next_pad & (next_start == next_word);
  assign word_done = head_half | skip_pad;
  assign out_load = ~buf_valid & source_valid;
  assign marker_pop = out_load & first_symbol;

  // Register the symbol
  logic out_clk;

  msd_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    buf_sample <= head_half ? source_word[47:24] : source_word[23:0];
  end

  // Count the free slots
  logic [10:0] free_next;

  always_comb begin
    free_next = ebuf_free;

    if (sym_valid) begin
      free_next = free_next - 11'd1;
    end

    if (epoch_start & pending) begin
      free_next = free_next - 11'd1;
    end

    if (read_issue) begin
      free_next = free_next + 11'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      issue_word <= 10'd0;
      read_busy <= 2'b00;
      capture_valid <= 2'b00;
      head_word <= 10'd0;
      head_half <= 1'b0;
      epoch_set <= 1'b1;
      buf_valid <= 1'b0;
      buf_set <= 1'b0;
      buf_frame <= 1'b0;
      ebuf_free <= 11'd1024;
    end else begin
      ebuf_free <= free_next;

      if (read_issue) begin
        issue_word <= issue_word + 10'd1;
      end

      read_busy[0] <= read_issue & ~issue_memory;
      read_busy[1] <= read_issue & issue_memory;

      for (int m = 0; m < 2; m++) begin
        if (read_busy[m]) begin
          capture_valid[m] <= 1'b1;
        end else if (out_load && word_done && head_memory == 1'(m)) begin
          capture_valid[m] <= 1'b0;
        end
      end

      if (out_load) begin
        buf_valid <= 1'b1;
        buf_frame <= first_symbol & marker_frame[marker_head];
        buf_set <= epoch_set ^ first_symbol;
        epoch_set <= epoch_set ^ first_symbol;
        head_half <= ~word_done;

        if (word_done) begin
          head_word <= next_word;
        end
      end else if (buf_ready) begin
        buf_valid <= 1'b0;
      end
    end
  end

endmodule
