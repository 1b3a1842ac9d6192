// List store side by side

module store_pair (
  input  logic         core_clk,
  input  logic         core_rst_n_s,
  input  logic         scan_en,
  input  logic         snap_valid,
  input  logic [63:0]  snap_symbol,
  input  logic [63:0]  left_snap_index,
  input  logic [63:0]  right_snap_index,
  input  logic [287:0] snap_metric,
  input  logic         snap_frame,
  input  logic [7:0]   snap_llr_scale,
  input  logic         llr_room
);

  // Bits of a memory word that the capture keeps
  // Each 26-bit entry is the pair over the metric. The capture keeps the metric and the
  // pair's upper half (the own symbol), and the even word's frame flag and LLR scale.
  localparam logic [63:0] EVEN_KEPT = 64'h1FFF_0FFF_FFC3_FFFF;
  localparam logic [63:0] ODD_KEPT = 64'h000F_0FFF_FFC3_FFFF;

  // Pair each symbol with its co-beam index
  logic [127:0] left_snap_pair;
  logic [127:0] right_snap_pair;

  for (genvar k = 0; k < 16; k++) begin : g_pair
    assign left_snap_pair[k * 8 +: 8] = {snap_symbol[k * 4 +: 4], left_snap_index[k * 4 +: 4]};
    assign right_snap_pair[k * 8 +: 8] = {snap_symbol[k * 4 +: 4], right_snap_index[k * 4 +: 4]};
  end

  // Two copies of the list store
  logic        left_snap_ready;
  logic [7:0]  left_lstore_free;
  logic        left_list_start;
  logic        left_list_valid;
  logic        left_list_first;
  logic        left_list_last;
  logic [87:0] left_list_entries;
  logic        left_list_frame;
  logic [7:0]  left_list_scale;

  logic        right_snap_ready;
  logic [7:0]  right_lstore_free;
  logic        right_list_start;
  logic        right_list_valid;
  logic        right_list_first;
  logic        right_list_last;
  logic [87:0] right_list_entries;
  logic        right_list_frame;
  logic [7:0]  right_list_scale;

  msd_lstore left (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .snap_valid     (snap_valid),
    .snap_ready     (left_snap_ready),
    .snap_pair      (left_snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale),
    .lstore_free    (left_lstore_free),
    .llr_room       (llr_room),
    .list_start     (left_list_start),
    .list_valid     (left_list_valid),
    .list_first     (left_list_first),
    .list_last      (left_list_last),
    .list_entries   (left_list_entries),
    .list_frame     (left_list_frame),
    .list_scale     (left_list_scale)
  );

  msd_lstore right (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .snap_valid     (snap_valid),
    .snap_ready     (right_snap_ready),
    .snap_pair      (right_snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale),
    .lstore_free    (right_lstore_free),
    .llr_room       (llr_room),
    .list_start     (right_list_start),
    .list_valid     (right_list_valid),
    .list_first     (right_list_first),
    .list_last      (right_list_last),
    .list_entries   (right_list_entries),
    .list_frame     (right_list_frame),
    .list_scale     (right_list_scale)
  );

  // Compare the state of the two copies
  logic counters_match;
  logic reads_match;
  logic captures_match;

  assign counters_match = left.write_list == right.write_list
                        && left.write_phase == right.write_phase
                        && left.read_list == right.read_list
                        && left.read_phase == right.read_phase
                        && left.free_slots == right.free_slots;

  assign reads_match = left.read_busy == right.read_busy
                     && left.read_busy_pair == right.read_busy_pair
                     && left.read_busy_phase == right.read_busy_phase
                     && left.list_valid == right.list_valid
                     && left.captured_pair == right.captured_pair
                     && left.captured_phase == right.captured_phase;

  assign captures_match = left.g_capture[0].even_kept == right.g_capture[0].even_kept
                        && left.g_capture[0].odd_kept == right.g_capture[0].odd_kept
                        && left.g_capture[1].even_kept == right.g_capture[1].even_kept
                        && left.g_capture[1].odd_kept == right.g_capture[1].odd_kept
                        && left.g_capture[0].u_gate.u_cell.enable_latched
                           == right.g_capture[0].u_gate.u_cell.enable_latched
                        && left.g_capture[1].u_gate.u_cell.enable_latched
                           == right.g_capture[1].u_gate.u_cell.enable_latched;

  // Compare the macro pins of each memory
  logic [3:0] macros_match;

  assign macros_match[0] = left.u_ram_0.memory_enable == right.u_ram_0.memory_enable
                         && left.u_ram_0.write == right.u_ram_0.write
                         && left.u_ram_0.addr == right.u_ram_0.addr
                         && (left.u_ram_0.wdata & EVEN_KEPT) == (right.u_ram_0.wdata & EVEN_KEPT);
  assign macros_match[1] = left.u_ram_1.memory_enable == right.u_ram_1.memory_enable
                         && left.u_ram_1.write == right.u_ram_1.write
                         && left.u_ram_1.addr == right.u_ram_1.addr
                         && (left.u_ram_1.wdata & ODD_KEPT) == (right.u_ram_1.wdata & ODD_KEPT);
  assign macros_match[2] = left.u_ram_2.memory_enable == right.u_ram_2.memory_enable
                         && left.u_ram_2.write == right.u_ram_2.write
                         && left.u_ram_2.addr == right.u_ram_2.addr
                         && (left.u_ram_2.wdata & EVEN_KEPT) == (right.u_ram_2.wdata & EVEN_KEPT);
  assign macros_match[3] = left.u_ram_3.memory_enable == right.u_ram_3.memory_enable
                         && left.u_ram_3.write == right.u_ram_3.write
                         && left.u_ram_3.addr == right.u_ram_3.addr
                         && (left.u_ram_3.wdata & ODD_KEPT) == (right.u_ram_3.wdata & ODD_KEPT);

  // Start both copies from one state
  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (counters_match);
      assume (reads_match);
      assume (captures_match);
    end
  end

  // Share the kept bits of every read word
  // The macro writes and reads each bit column on its own, so these bits are equal
  // as long as both copies give it the same pins in the kept columns (macro_inputs).
  always_comb begin
    assume ((left.u_ram_0.rdata & EVEN_KEPT) == (right.u_ram_0.rdata & EVEN_KEPT));
    assume ((left.u_ram_1.rdata & ODD_KEPT) == (right.u_ram_1.rdata & ODD_KEPT));
    assume ((left.u_ram_2.rdata & EVEN_KEPT) == (right.u_ram_2.rdata & EVEN_KEPT));
    assume ((left.u_ram_3.rdata & ODD_KEPT) == (right.u_ram_3.rdata & ODD_KEPT));
  end

  // Check the outputs
  always_comb begin
    snap_ready_equal: assert (left_snap_ready == right_snap_ready);
    lstore_free_equal: assert (left_lstore_free == right_lstore_free);
    list_start_equal: assert (left_list_start == right_list_start);
    list_valid_equal: assert (left_list_valid == right_list_valid);
    list_first_equal: assert (left_list_first == right_list_first);
    list_last_equal: assert (left_list_last == right_list_last);
    list_entries_equal: assert (left_list_entries == right_list_entries);
    list_frame_equal: assert (left_list_frame == right_list_frame);
    list_scale_equal: assert (left_list_scale == right_list_scale);
  end

  // Check the macro pins and the state
  always_comb begin
    macro_inputs: assert (&macros_match);
    counters: assert (counters_match);
    reads: assert (reads_match);
    captures: assert (captures_match);
  end

endmodule
