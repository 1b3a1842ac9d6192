// Proof clock

// Toggle on every prover step, so that one core cycle takes two steps.
module core_clock (
  output reg clock
);

  initial clock = 1'b0;

  always @($global_clock)
    clock <= !clock;

endmodule
