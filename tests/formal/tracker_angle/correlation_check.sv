// Correlation range claims

module correlation_check (
  input logic        reset_next,
  input logic        chip_valid_next,
  input logic [4:0]  chip_index_next,
  input logic        chip_last_next,
  input logic [11:0] derot_i_next,
  input logic [11:0] derot_q_next,
  input logic        loop_valid_next,
  input logic [11:0] rotation_cos_next,
  input logic [11:0] rotation_sin_next,
  input logic [11:0] ring_ratio_next,
  input logic [17:0] radius_next,
  input logic [7:0]  llr_scale_next,
  input logic [1:0]  table_busy_next
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Drive the inputs from core_clk registers, so that they change on the rising edge only, as in the design
  logic        core_rst_n_s;
  logic        chip_valid;
  logic [4:0]  chip_index;
  logic        chip_last;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic        loop_valid;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;
  logic [11:0] active_ring_ratio;
  logic [17:0] active_radius;
  logic [7:0]  active_llr_scale;
  logic [1:0]  table_busy;

  always_ff @(posedge core_clk) begin
    core_rst_n_s <= reset_next;
    chip_valid <= chip_valid_next;
    chip_index <= chip_index_next;
    chip_last <= chip_last_next;
    derot_i <= derot_i_next;
    derot_q <= derot_q_next;
    loop_valid <= loop_valid_next;
    rotation_cos <= rotation_cos_next;
    rotation_sin <= rotation_sin_next;
    active_ring_ratio <= ring_ratio_next;
    active_radius <= radius_next;
    active_llr_scale <= llr_scale_next;
    table_busy <= table_busy_next;
  end

  logic        corr_valid;
  logic [17:0] corr1_i;
  logic [17:0] corr1_q;

  // Hold scan shift off
  // A high scan_en opens every clock gate, and the RTL has no scan path here, so gated registers would load in idle cycles.
  msd_gain u_gain (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .scan_en           (1'b0),
    .chip_valid        (chip_valid),
    .chip_index        (chip_index),
    .chip_last         (chip_last),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .corr_valid        (corr_valid),
    .corr1_i           (corr1_i),
    .corr1_q           (corr1_q),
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

  // Follow the chip order
  logic       reset_seen;
  logic       chip_seen;
  logic [4:0] last_index;
  logic       in_order;

  chip_order u_order (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .chip_valid   (chip_valid),
    .chip_index   (chip_index),
    .reset_seen   (reset_seen),
    .chip_seen    (chip_seen),
    .last_index   (last_index),
    .in_order     (in_order)
  );

  // Take the chip order that the chips task proves
  always_comb begin
    if (reset_seen) begin
      assume (in_order);
    end
  end

  // Each chip adds at most 2048 to either sum
  logic signed [18:0] corr_limit;

  assign corr_limit = 19'sd2048 * (19'(last_index) + 19'sd1);

  always_comb begin
    if (reset_seen) begin
      assert (!chip_seen || (($signed(corr1_i) >= -corr_limit) && ($signed(corr1_i) <= corr_limit)));
      assert (!chip_seen || (($signed(corr1_q) >= -corr_limit) && ($signed(corr1_q) <= corr_limit)));
      assert (!corr_valid || chip_seen);

      // Claim: the sums handed to the tracker stay within 2^16
      assert (!corr_valid || (($signed(corr1_i) >= -18'sd65536) && ($signed(corr1_i) <= 18'sd65536)));
      assert (!corr_valid || (($signed(corr1_q) >= -18'sd65536) && ($signed(corr1_q) <= 18'sd65536)));
    end
  end

endmodule
