// Tracker angle claims

module angle_properties (
  input logic               core_clk,
  input logic               stage1_valid,
  input logic               stage2_valid,
  input logic               stage3_valid,
  input logic signed [19:0] stage1_x,
  input logic signed [19:0] stage1_y,
  input logic signed [19:0] stage2_x,
  input logic signed [19:0] stage2_y,
  input logic signed [19:0] stage3_x,
  input logic signed [19:0] stage3_y,
  input logic               core_rst_n_s,
  input logic               corr_valid,
  input logic        [17:0] corr1_i,
  input logic        [17:0] corr1_q
);

  // Mark the first core reset
  logic reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      reset_seen <= 1'b1;
    end
  end

  // Bound x and |y| after steps 1, 4, 7 and 8 for sums of at most 2^16
  // In step i, x grows by |y| >> i and |y| stays below max(|y|, x >> i).
  localparam int X1 = 163840;
  localparam int X4 = 192512;
  localparam int X7 = 196096;
  localparam int X8 = 196352;
  localparam int Y = 65536;

  function automatic logic in_bounds(input logic signed [19:0] x, input logic signed [19:0] y,
                                     input int x_limit);
    return (x >= 0) && (x <= x_limit) && (y >= -Y) && (y <= Y);
  endfunction

  // Take the correlation range that the correlation task proves
  always_comb begin
    if (reset_seen && corr_valid) begin
      assume (($signed(corr1_i) >= -18'sd65536) && ($signed(corr1_i) <= 18'sd65536));
      assume (($signed(corr1_q) >= -18'sd65536) && ($signed(corr1_q) <= 18'sd65536));
    end
  end

  // Repeat step 8, the first of the last stage
  logic signed [19:0] step8_x;

  assign step8_x = stage3_y[19] ? stage3_x - (stage3_y >>> 8) : stage3_x + (stage3_y >>> 8);

  always_comb begin
    if (reset_seen) begin
      // Keep each stage within its bounds
      assert (!stage1_valid || in_bounds(stage1_x, stage1_y, X1));
      assert (!stage2_valid || in_bounds(stage2_x, stage2_y, X4));
      assert (!stage3_valid || in_bounds(stage3_x, stage3_y, X7));

      // Claim: bit 18 of x after step 8 is 0 whenever the phase error loads
      assert (!stage3_valid || ((step8_x >= 0) && (step8_x <= X8)));
      assert (!stage3_valid || !step8_x[18]);
    end
  end

endmodule

module angle_check (
  input logic        reset_next,
  input logic        accept_next,
  input logic [3:0]  kp_next,
  input logic [3:0]  ki_next,
  input logic        corr_valid_next,
  input logic [17:0] corr1_i_next,
  input logic [17:0] corr1_q_next,
  input logic        scan_en
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Drive the inputs from core_clk registers, so that they change on the rising edge only, as in the design
  logic        core_rst_n_s;
  logic        sample_accept;
  logic [3:0]  active_kp;
  logic [3:0]  active_ki;
  logic        corr_valid;
  logic [17:0] corr1_i;
  logic [17:0] corr1_q;

  always_ff @(posedge core_clk) begin
    core_rst_n_s <= reset_next;
    sample_accept <= accept_next;
    active_kp <= kp_next;
    active_ki <= ki_next;
    corr_valid <= corr_valid_next;
    corr1_i <= corr1_i_next;
    corr1_q <= corr1_q_next;
  end

  msd_track u_track (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (scan_en),
    .sample_accept (sample_accept),
    .active_kp     (active_kp),
    .active_ki     (active_ki),
    .corr_valid    (corr_valid),
    .corr1_i       (corr1_i),
    .corr1_q       (corr1_q),
    .phasor_cos    (),
    .phasor_sin    (),
    .loop_valid    (),
    .rotation_cos  (),
    .rotation_sin  ()
  );

  bind msd_track angle_properties u_properties (.*);

endmodule
