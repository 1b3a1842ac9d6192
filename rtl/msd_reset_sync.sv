// Reset synchronizer

module msd_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Sample the pin twice
  // Neither flop has a reset, so that the assertion too reaches the design on a clock edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
  end

  // Bypass them for the tester
  assign rst_n_sync = test_mode ? rst_n_pin : stage2;

endmodule
