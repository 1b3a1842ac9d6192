// Round and saturate

module msd_round_saturate #(
  parameter int IN_WIDTH = 25,
  parameter int SHIFT = 11,
  parameter int OUT_WIDTH = 12
) (
  input  logic signed [IN_WIDTH-1:0] value,
  output logic [OUT_WIDTH-1:0]       result
);

  localparam int ROUND_WIDTH = IN_WIDTH + 1 - SHIFT;

  logic                         negative;
  logic [SHIFT-1:0]             bias;
  logic signed [IN_WIDTH:0]     biased;
  logic signed [ROUND_WIDTH-1:0] rounded;
  logic                         overflow;

  // Add half an LSB, less one below zero, so that ties move away from zero
  assign negative = value[IN_WIDTH-1];
  assign bias = {~negative, {(SHIFT - 1){negative}}};
  assign biased = (IN_WIDTH + 1)'(value) + (IN_WIDTH + 1)'(bias);
  assign rounded = ROUND_WIDTH'(biased >>> SHIFT);

  // Clamp to the output range
  assign overflow = (rounded[ROUND_WIDTH-1:OUT_WIDTH-1] != {(ROUND_WIDTH - OUT_WIDTH + 1){rounded[ROUND_WIDTH-1]}});

  always_comb begin
    if (!overflow) begin
      result = rounded[OUT_WIDTH-1:0];
    end else if (rounded[ROUND_WIDTH-1]) begin
      result = {1'b1, {(OUT_WIDTH - 1){1'b0}}};
    end else begin
      result = {1'b0, {(OUT_WIDTH - 1){1'b1}}};
    end
  end

endmodule
