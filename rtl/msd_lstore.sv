// List store

module msd_lstore (
  input  logic         core_clk,
  input  logic         core_rst_n_s,
  input  logic         scan_en,
  input  logic         snap_valid,
  output logic         snap_ready,
  input  logic [127:0] snap_pair,
  input  logic [287:0] snap_metric,
  input  logic         snap_frame,
  input  logic [7:0]   snap_llr_scale,
  output logic [7:0]   lstore_free,
  input  logic         llr_room,
  output logic         list_start,
  output logic         list_valid,
  output logic         list_first,
  output logic         list_last,
  output logic [87:0]  list_entries,
  output logic         list_frame,
  output logic [7:0]   list_scale
);

  // Count the lists
  logic [7:0] write_list;
  logic [1:0] write_phase;
  logic [7:0] read_list;
  logic [1:0] read_phase;
  logic [7:0] free_slots;
  logic       write_go;
  logic       read_go;
  logic       write_pair;
  logic       read_pair;
  logic       list_stored;
  logic       slot_taken;
  logic       slot_freed;

  assign write_pair = write_list[0];
  assign read_pair = read_list[0];
  assign list_stored = write_list != read_list;

  // Read a list whenever the LLR unit has room
  // Reads go first on a pair. With writes first, a store filled during an
  // output stall never drains once symbols arrive as fast as lists are read.
  assign read_go = list_stored & ((read_phase != 2'd0) | llr_room);
  assign list_start = read_go & (read_phase == 2'd0);
  assign slot_freed = read_go & (read_phase == 2'd3);

  // Write a snapshot into a free slot unless a read has its pair
  assign write_go = snap_valid
                  & ((write_phase != 2'd0) | (free_slots != 8'd0))
                  & ~(read_go & (write_pair == read_pair));
  assign snap_ready = write_go & (write_phase == 2'd3);
  assign slot_taken = write_go & (write_phase == 2'd0);

  // Count the waiting snapshot as taken
  assign lstore_free = (snap_valid && write_phase == 2'd0 && free_slots != 8'd0) ? free_slots - 8'd1 : free_slots;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      write_list <= 8'd0;
      write_phase <= 2'd0;
      read_list <= 8'd0;
      read_phase <= 2'd0;
      free_slots <= 8'd128;
    end else begin
      if (write_go) begin
        write_phase <= write_phase + 2'd1;
      end

      if (snap_ready) begin
        write_list <= write_list + 8'd1;
      end

      if (read_go) begin
        read_phase <= read_phase + 2'd1;
      end

      if (slot_freed) begin
        read_list <= read_list + 8'd1;
      end

      free_slots <= free_slots - {7'd0, slot_taken} + {7'd0, slot_freed};
    end
  end

  // Form the write words
  // Phase k writes entries 4k to 4k+3, the first two to the even memory of the pair.
  logic [31:0] phase_pair;
  logic [71:0] phase_metric;
  logic [25:0] write_entry [4];
  logic [63:0] even_data;
  logic [63:0] odd_data;

  assign phase_pair = snap_pair[write_phase * 32 +: 32];
  assign phase_metric = snap_metric[write_phase * 72 +: 72];

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign write_entry[e] = {phase_pair[e * 8 +: 8], phase_metric[e * 18 +: 18]};
  end

  assign even_data[51:0] = {write_entry[1], write_entry[0]};
  assign even_data[52] = (write_phase == 2'd0) & snap_frame;
  assign even_data[60:53] = (write_phase == 2'd0) ? snap_llr_scale : 8'd0;
  assign even_data[63:61] = 3'd0;
  assign odd_data = {12'd0, write_entry[3], write_entry[2]};

  // Track the reads
  logic       read_busy;
  logic       read_busy_pair;
  logic [1:0] read_busy_phase;
  logic       captured_pair;
  logic [1:0] captured_phase;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      read_busy <= 1'b0;
      read_busy_pair <= 1'b0;
      read_busy_phase <= 2'd0;
      list_valid <= 1'b0;
      captured_pair <= 1'b0;
      captured_phase <= 2'd0;
    end else begin
      read_busy <= read_go;
      read_busy_pair <= read_pair;
      read_busy_phase <= read_phase;
      list_valid <= read_busy;
      captured_pair <= read_busy_pair;
      captured_phase <= read_busy_phase;
    end
  end

  // Drive the pair controls
  logic [1:0]  pair_write;
  logic [1:0]  pair_enable;
  logic [7:0]  pair_addr [2];
  logic [63:0] ram_rdata [4];

  for (genvar p = 0; p < 2; p++) begin : g_control
    assign pair_write[p] = write_go & (write_pair == p);
    assign pair_enable[p] = pair_write[p] | (read_go & (read_pair == p));
    assign pair_addr[p] = pair_write[p] ? {write_list[6:1], write_phase} : {read_list[6:1], read_phase};
  end

  // Pair A
  msd_sram_256x64 u_ram_0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pair_enable[0]),
    .write   (pair_write[0]),
    .addr    (pair_addr[0]),
    .wdata   (even_data),
    .rdata   (ram_rdata[0])
  );

  msd_sram_256x64 u_ram_1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pair_enable[0]),
    .write   (pair_write[0]),
    .addr    (pair_addr[0]),
    .wdata   (odd_data),
    .rdata   (ram_rdata[1])
  );

  // Pair B
  msd_sram_256x64 u_ram_2 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pair_enable[1]),
    .write   (pair_write[1]),
    .addr    (pair_addr[1]),
    .wdata   (even_data),
    .rdata   (ram_rdata[2])
  );

  msd_sram_256x64 u_ram_3 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .enable  (pair_enable[1]),
    .write   (pair_write[1]),
    .addr    (pair_addr[1]),
    .wdata   (odd_data),
    .rdata   (ram_rdata[3])
  );

  // Capture the read words
  // Only the own symbol and metric of each entry and the header of word 0 are kept.
  logic [52:0] capture_even [2];
  logic [43:0] capture_odd [2];

  for (genvar p = 0; p < 2; p++) begin : g_capture
    logic        capture_clk;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] even_word;
    logic [63:0] odd_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [52:0] even_kept;
    logic [43:0] odd_kept;

    assign even_word = ram_rdata[2 * p];
    assign odd_word = ram_rdata[2 * p + 1];

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (read_busy && read_busy_pair == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      even_kept <= {even_word[60:52], even_word[51:48], even_word[43:26], even_word[25:22], even_word[17:0]};
      odd_kept <= {odd_word[51:48], odd_word[43:26], odd_word[25:22], odd_word[17:0]};
    end

    assign capture_even[p] = even_kept;
    assign capture_odd[p] = odd_kept;
  end

  // Pass the words on
  assign list_first = captured_phase == 2'd0;
  assign list_last = captured_phase == 2'd3;
  assign list_entries = {capture_odd[captured_pair], capture_even[captured_pair][43:0]};
  assign list_frame = capture_even[captured_pair][44];
  assign list_scale = capture_even[captured_pair][52:45];

endmodule
