// Clock gate model for proofs

// The kit's model is written with primitives that the prover cannot read. This one has the
// same function: the enable passes a latch that is open while the clock is low, and the
// latched enable is ANDed with the clock. Proofs that use it run with multiclock on.
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
