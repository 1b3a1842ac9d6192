// Table builder proof top

module table_builder_check (
  input logic        core_rst_n_s,
  input logic        chip_valid,
  input logic [4:0]  chip_index,
  input logic        chip_last,
  input logic [11:0] derot_i,
  input logic [11:0] derot_q,
  input logic        loop_valid,
  input logic [11:0] rotation_cos,
  input logic [11:0] rotation_sin,
  input logic [11:0] active_ring_ratio,
  input logic [17:0] active_radius,
  input logic [7:0]  active_llr_scale,
  input logic [1:0]  table_busy
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Hold the test enable low, as in functional use
  msd_gain u_gain (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .scan_en           (1'b0),
    .chip_valid        (chip_valid),
    .chip_index        (chip_index),
    .chip_last         (chip_last),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .corr_valid        (),
    .corr1_i           (),
    .corr1_q           (),
    .loop_valid        (loop_valid),
    .rotation_cos      (rotation_cos),
    .rotation_sin      (rotation_sin),
    .active_ring_ratio (active_ring_ratio),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
    .block_release     (),
    .table_busy        (table_busy),
    .tbl_write         (),
    .tbl_set           (),
    .tbl_co            (),
    .tbl_index         (),
    .tbl_entry         (),
    .tbl_done          (),
    .tbl_radius        (),
    .tbl_llr_scale     ()
  );

  bind msd_gain table_builder_properties u_properties (
    .operand_operation (2'(operand_operation)),
    .product_operation (2'(product_operation)),
    .*
  );

endmodule
