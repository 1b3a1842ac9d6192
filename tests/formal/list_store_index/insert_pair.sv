// List insertion side by side

module insert_pair (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,
  input  logic        cand_valid,
  input  logic        cand_first,
  input  logic        cand_last,
  input  logic [3:0]  cand1_symbol,
  input  logic [3:0]  left_cand1_index,
  input  logic [3:0]  right_cand1_index,
  input  logic [17:0] cand1_metric,
  input  logic [3:0]  cand2_symbol,
  input  logic [3:0]  left_cand2_index,
  input  logic [3:0]  right_cand2_index,
  input  logic [17:0] cand2_metric,
  input  logic [17:0] cand_radius,
  input  logic        cand_frame,
  input  logic [7:0]  cand_llr_scale,
  input  logic        snap_ready
);

  // Two copies of the list insertion
  logic         left_snap_valid;
  logic [127:0] left_snap_pair;
  logic [287:0] left_snap_metric;
  logic         left_snap_frame;
  logic [7:0]   left_snap_llr_scale;

  logic         right_snap_valid;
  logic [127:0] right_snap_pair;
  logic [287:0] right_snap_metric;
  logic         right_snap_frame;
  logic [7:0]   right_snap_llr_scale;

  msd_insert left (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .cand1_pair     ({cand1_symbol, left_cand1_index}),
    .cand1_metric   (cand1_metric),
    .cand2_pair     ({cand2_symbol, left_cand2_index}),
    .cand2_metric   (cand2_metric),
    .cand_radius    (cand_radius),
    .cand_frame     (cand_frame),
    .cand_llr_scale (cand_llr_scale),
    .snap_valid     (left_snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (left_snap_pair),
    .snap_metric    (left_snap_metric),
    .snap_frame     (left_snap_frame),
    .snap_llr_scale (left_snap_llr_scale)
  );

  msd_insert right (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .cand1_pair     ({cand1_symbol, right_cand1_index}),
    .cand1_metric   (cand1_metric),
    .cand2_pair     ({cand2_symbol, right_cand2_index}),
    .cand2_metric   (cand2_metric),
    .cand_radius    (cand_radius),
    .cand_frame     (cand_frame),
    .cand_llr_scale (cand_llr_scale),
    .snap_valid     (right_snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (right_snap_pair),
    .snap_metric    (right_snap_metric),
    .snap_frame     (right_snap_frame),
    .snap_llr_scale (right_snap_llr_scale)
  );

  // Compare the two copies outside the co-beam index
  logic [15:0] snap_symbols_match;
  logic [15:0] metrics_match;
  logic [15:0] symbols_match;
  logic        snapshots_match;
  logic        gates_match;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    assign snap_symbols_match[k] = left_snap_pair[k * 8 + 4 +: 4] == right_snap_pair[k * 8 + 4 +: 4];
    assign metrics_match[k] = left.entry_metric[k] == right.entry_metric[k];
    assign symbols_match[k] = left.entry_pair[k][7:4] == right.entry_pair[k][7:4];
  end

  assign snapshots_match = left_snap_valid == right_snap_valid
                         && &snap_symbols_match
                         && left_snap_metric == right_snap_metric
                         && left_snap_frame == right_snap_frame
                         && left_snap_llr_scale == right_snap_llr_scale;

  assign gates_match = left.u_snap_gate.u_cell.enable_latched == right.u_snap_gate.u_cell.enable_latched;

  // Start both copies from one state, apart from the index bits
  logic first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (snapshots_match);
      assume (gates_match);
      assume (&metrics_match);
      assume (&symbols_match);
    end
  end

  // Check the outputs
  always_comb begin
    snap_valid_equal: assert (left_snap_valid == right_snap_valid);
    snap_symbols_equal: assert (&snap_symbols_match);
    snap_metric_equal: assert (left_snap_metric == right_snap_metric);
    snap_frame_equal: assert (left_snap_frame == right_snap_frame);
    snap_llr_scale_equal: assert (left_snap_llr_scale == right_snap_llr_scale);
  end

  // Check the list registers and the snapshot gate
  always_comb begin
    list_metrics: assert (&metrics_match);
    list_symbols: assert (&symbols_match);
    snapshot_gate: assert (gates_match);
  end

endmodule
