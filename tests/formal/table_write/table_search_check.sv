// Search proof top

module table_search_check (
  input logic        core_rst_n_s,
  input logic        buf_valid,
  input logic [23:0] buf_sample,
  input logic        buf_set,
  input logic        buf_frame,
  input logic        tbl_write,
  input logic        tbl_set,
  input logic        tbl_co,
  input logic [3:0]  tbl_index,
  input logic [25:0] tbl_entry,
  input logic        tbl_done,
  input logic [17:0] tbl_radius,
  input logic [7:0]  tbl_llr_scale,
  input logic [7:0]  lstore_free
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Hold the test enable low, as in functional use
  msd_search u_search (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (1'b0),
    .buf_valid      (buf_valid),
    .buf_ready      (),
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
    .table_busy     (),
    .lstore_free    (lstore_free),
    .cand_valid     (),
    .cand_first     (),
    .cand_last      (),
    .cand1_pair     (),
    .cand1_metric   (),
    .cand2_pair     (),
    .cand2_metric   (),
    .cand_radius    (),
    .cand_frame     (),
    .cand_llr_scale ()
  );

  bind msd_search table_search_properties u_properties (
    .entry_register (g_set[0].g_entry[7].co_value),
    .limit_busy     (u_limit.busy),
    .symbol_valid   (u_prestage.symbol_valid),
    .residual_valid (u_prestage.residual_valid),
    .pair_valid     (u_prestage.pair_valid),
    .node_valid     (u_prestage.node_valid),
    .rank_valid     (u_prestage.rank_valid),
    .sort_full      (u_prestage.sort_full),
    .*
  );

endmodule
