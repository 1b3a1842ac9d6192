// Proof clock

// Toggle on every step of the prover, so that the clock gates' latches see both phases.
// It sits below the proof top, so that the unit's inputs stay ports of the top, which
// the prover leaves free in every step.
module formal_clock (
  output reg clock
);

  initial clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

endmodule
