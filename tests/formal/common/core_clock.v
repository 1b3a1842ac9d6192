// Core clock for a proof

// The clock toggles on every step of the prover, so that the clock gates' latches see both
// phases. The wrapper named by TOP holds the unit and its properties.
module core_clock;

  reg core_clk = 1'b0;

  always @($global_clock)
    core_clk <= !core_clk;

  `TOP u_proof (
    .core_clk (core_clk)
  );

endmodule
