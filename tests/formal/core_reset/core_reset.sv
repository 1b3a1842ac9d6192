// Core reset length

// Synchronizer
// The pin is taken as sampled on core clock edges. Four fabric cycles are eight core cycles,
// but a pin edge close to a clock edge can be sampled either way, so only seven low samples
// are assumed. From its third cycle on, the synchronized reset must then be low for the two
// cycles that every unit proof starts with, and every later reset must last seven cycles.
module core_reset_synchronizer (
  input logic core_clk,
  input logic core_rst_n,
  input logic test_mode
);

  logic core_rst_n_s;

  msd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_s)
  );

  // Count cycles and consecutive low cycles of the pin and the reset
  logic [3:0] cycle = 4'd0;
  logic [2:0] pin_low = 3'd0;
  logic [2:0] reset_low = 3'd0;
  logic       test_mode_before;

  always_ff @(posedge core_clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    if (core_rst_n) begin
      pin_low <= 3'd0;
    end else if (pin_low != 3'd7) begin
      pin_low <= pin_low + 3'd1;
    end
    if (core_rst_n_s) begin
      reset_low <= 3'd0;
    end else if (reset_low != 3'd7) begin
      reset_low <= reset_low + 3'd1;
    end
    test_mode_before <= test_mode;
  end

  // Assume the reset at power-up and the minimum length of every reset
  always_comb begin
    if (cycle < 4'd7) begin
      assume (!core_rst_n);
    end
    if (pin_low != 3'd0 && pin_low < 3'd7) begin
      assume (!core_rst_n);
    end
  end

  // Assume test_mode static
  always_comb begin
    if (cycle != 4'd0) begin
      assume (test_mode == test_mode_before);
    end
  end

  // Check the reset that the units see
  always_comb begin
    if (cycle == 4'd2 || cycle == 4'd3) begin
      assert (!core_rst_n_s);
    end
    if (cycle >= 4'd2 && reset_low != 3'd0 && reset_low < 3'd7) begin
      assert (!core_rst_n_s);
    end
  end

endmodule
