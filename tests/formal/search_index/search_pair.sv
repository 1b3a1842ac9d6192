// Search units side by side

module search_pair (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,
  input  logic        buf_valid,
  input  logic [23:0] buf_sample,
  input  logic        buf_set,
  input  logic        buf_frame,
  input  logic        tbl_write,
  input  logic        tbl_set,
  input  logic        tbl_co,
  input  logic [3:0]  tbl_index,
  input  logic [25:0] tbl_entry,
  input  logic        tbl_done,
  input  logic [17:0] tbl_radius,
  input  logic [7:0]  tbl_llr_scale,
  input  logic [7:0]  lstore_free
);

  // Outputs of both copies
  logic        left_buf_ready,      right_buf_ready;
  logic [1:0]  left_table_busy,     right_table_busy;
  logic        left_cand_valid,     right_cand_valid;
  logic        left_cand_first,     right_cand_first;
  logic        left_cand_last,      right_cand_last;
  logic [3:0]  left_cand1_symbol,   right_cand1_symbol;
  logic [17:0] left_cand1_metric,   right_cand1_metric;
  logic [7:0]  left_cand2_pair,     right_cand2_pair;
  logic [17:0] left_cand2_metric,   right_cand2_metric;
  logic [17:0] left_cand_radius,    right_cand_radius;
  logic        left_cand_frame,     right_cand_frame;
  logic [7:0]  left_cand_llr_scale, right_cand_llr_scale;

  // Two copies, each with its own best-pair index bits
  // The proof script builds the copies around one shared state, checks every
  // register and clock-gate latch of both, and assumes them equal while first
  // is high.
  logic first = 1'b1;

  search_miter copies (
    .in_core_clk          (core_clk),
    .in_core_rst_n_s      (core_rst_n_s),
    .in_scan_en           (scan_en),
    .in_buf_valid         (buf_valid),
    .in_buf_sample        (buf_sample),
    .in_buf_set           (buf_set),
    .in_buf_frame         (buf_frame),
    .in_tbl_write         (tbl_write),
    .in_tbl_set           (tbl_set),
    .in_tbl_co            (tbl_co),
    .in_tbl_index         (tbl_index),
    .in_tbl_entry         (tbl_entry),
    .in_tbl_done          (tbl_done),
    .in_tbl_radius        (tbl_radius),
    .in_tbl_llr_scale     (tbl_llr_scale),
    .in_lstore_free       (lstore_free),
    .gold_buf_ready       (left_buf_ready),
    .gate_buf_ready       (right_buf_ready),
    .gold_table_busy      (left_table_busy),
    .gate_table_busy      (right_table_busy),
    .gold_cand_valid      (left_cand_valid),
    .gate_cand_valid      (right_cand_valid),
    .gold_cand_first      (left_cand_first),
    .gate_cand_first      (right_cand_first),
    .gold_cand_last       (left_cand_last),
    .gate_cand_last       (right_cand_last),
    .gold_cand1_pair_4_   (left_cand1_symbol[0]),
    .gate_cand1_pair_4_   (right_cand1_symbol[0]),
    .gold_cand1_pair_5_   (left_cand1_symbol[1]),
    .gate_cand1_pair_5_   (right_cand1_symbol[1]),
    .gold_cand1_pair_6_   (left_cand1_symbol[2]),
    .gate_cand1_pair_6_   (right_cand1_symbol[2]),
    .gold_cand1_pair_7_   (left_cand1_symbol[3]),
    .gate_cand1_pair_7_   (right_cand1_symbol[3]),
    .gold_cand1_metric    (left_cand1_metric),
    .gate_cand1_metric    (right_cand1_metric),
    .gold_cand2_pair      (left_cand2_pair),
    .gate_cand2_pair      (right_cand2_pair),
    .gold_cand2_metric    (left_cand2_metric),
    .gate_cand2_metric    (right_cand2_metric),
    .gold_cand_radius     (left_cand_radius),
    .gate_cand_radius     (right_cand_radius),
    .gold_cand_frame      (left_cand_frame),
    .gate_cand_frame      (right_cand_frame),
    .gold_cand_llr_scale  (left_cand_llr_scale),
    .gate_cand_llr_scale  (right_cand_llr_scale),
    .first                (first)
  );

  // Mark the first cycle
  always_ff @(posedge core_clk) begin
    first <= 1'b0;
  end

  // Check the outputs
  always_comb begin
    buf_ready_equal: assert (left_buf_ready == right_buf_ready);
    table_busy_equal: assert (left_table_busy == right_table_busy);
    cand_valid_equal: assert (left_cand_valid == right_cand_valid);
    cand_first_equal: assert (left_cand_first == right_cand_first);
    cand_last_equal: assert (left_cand_last == right_cand_last);
    cand1_symbol_equal: assert (left_cand1_symbol == right_cand1_symbol);
    cand1_metric_equal: assert (left_cand1_metric == right_cand1_metric);
    cand2_pair_equal: assert (left_cand2_pair == right_cand2_pair);
    cand2_metric_equal: assert (left_cand2_metric == right_cand2_metric);
    cand_radius_equal: assert (left_cand_radius == right_cand_radius);
    cand_frame_equal: assert (left_cand_frame == right_cand_frame);
    cand_llr_scale_equal: assert (left_cand_llr_scale == right_cand_llr_scale);
  end

endmodule
