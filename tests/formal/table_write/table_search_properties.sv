// Search table read claims

module table_search_properties (
  input logic        core_clk,
  input logic        core_rst_n_s,
  input logic        tbl_write,
  input logic        tbl_set,
  input logic        tbl_co,
  input logic [3:0]  tbl_index,
  input logic [25:0] tbl_entry,
  input logic        tbl_done,
  input logic [25:0] entry_register,
  input logic [1:0]  set_valid,
  input logic [1:0]  set_in_use,
  input logic        prestage_co_set,
  input logic        issue_valid,
  input logic        issue_set,
  input logic        dispatch_valid,
  input logic        error_valid,
  input logic        sum_valid,
  input logic        metric_valid,
  input logic        limit_busy,
  input logic        limit_done,
  input logic        symbol_valid,
  input logic        residual_valid,
  input logic        pair_valid,
  input logic        node_valid,
  input logic        rank_valid,
  input logic        sort_full
);

  logic started;
  logic written;

  entry_written u_written (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .tbl_write    (tbl_write),
    .tbl_set      (tbl_set),
    .tbl_co       (tbl_co),
    .tbl_index    (tbl_index),
    .started      (started),
    .written      (written)
  );

  // Keep the entry of the last write
  logic [25:0] written_entry;

  always_ff @(posedge core_clk) begin
    if (core_rst_n_s & tbl_write & !tbl_set & tbl_co & (tbl_index == 4'd7)) begin
      written_entry <= tbl_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (started) begin
      // Take a set as done only after set 0, co-beam entry 7 was written, as the table builder does
      assume (!tbl_done | written);

      // Claim: set 0 is valid or read only after that entry was written
      assert (!set_valid[0] | written);
      assert (!set_in_use[0] | written);
      assert (!(symbol_valid & !prestage_co_set) | written);
      assert (!(issue_valid & !issue_set) | written);

      // Claim: once written, the entry register holds the entry of its last write
      assert (!written | (entry_register == written_entry));

      // Keep the search empty until then
      assert (!set_valid[1] | written);
      assert (!(limit_busy | limit_done) | written);
      assert (!(symbol_valid | residual_valid | pair_valid | node_valid | rank_valid | sort_full) | written);
      assert (!(issue_valid | dispatch_valid | error_valid | sum_valid | metric_valid) | written);
    end
  end

endmodule
