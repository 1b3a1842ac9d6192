// Lane proof top

module lane_check (
  input logic [13:0] residual_i,
  input logic [13:0] residual_q,
  input logic [25:0] own_entry
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  msd_lane u_lane (
    .core_clk   (core_clk),
    .residual_i (residual_i),
    .residual_q (residual_q),
    .own_entry  (own_entry),
    .sum        (),
    .metric     ()
  );

  bind msd_lane lane_rounding_properties u_properties (.*);

endmodule
