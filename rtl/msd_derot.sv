// Derotator

module msd_derot (
  input  logic        core_clk,
  input  logic        core_rst_n_s,

  // Phasor of the next sample from the NCO
  input  logic [11:0] phasor_cos,
  input  logic [11:0] phasor_sin,

  // Sample from the input stage
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic        sample_buffer,
  input  logic        sample_chip,
  input  logic [4:0]  sample_chip_index,
  input  logic        sample_block_end,
  input  logic        sample_frame,

  // Derotated pilot to the correlators
  output logic        chip_valid,
  output logic [4:0]  chip_index,
  output logic        chip_last,
  output logic [11:0] derot_i,
  output logic [11:0] derot_q,

  // Data symbols and block ends to the elastic buffer
  output logic        sym_valid,
  output logic [23:0] sym_data,
  output logic        epoch_start,
  output logic        epoch_frame
);

  logic signed [11:0] coef_cos;
  logic signed [11:0] coef_sin;

  logic signed [23:0] product_ic;
  logic signed [23:0] product_qs;
  logic signed [23:0] product_qc;
  logic signed [23:0] product_is;
  logic               multiply_buffer;
  logic               multiply_chip;
  logic [4:0]         multiply_chip_index;
  logic               multiply_block_end;
  logic               multiply_frame;

  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic [11:0]        round_i;
  logic [11:0]        round_q;

  // Load the coefficient register
  // It loads in every cycle: only the cycle after an accept reads it, and the
  // NCO then holds the phase of the accepted sample.
  always_ff @(posedge core_clk) begin
    coef_cos <= phasor_cos;
    coef_sin <= phasor_sin;
  end

  // Multiply
  always_ff @(posedge core_clk) begin
    product_ic <= $signed(sample_i) * coef_cos;
    product_qs <= $signed(sample_q) * coef_sin;
    product_qc <= $signed(sample_q) * coef_cos;
    product_is <= $signed(sample_i) * coef_sin;
    multiply_chip_index <= sample_chip_index;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      multiply_buffer <= 1'b0;
      multiply_chip <= 1'b0;
      multiply_block_end <= 1'b0;
      multiply_frame <= 1'b0;
    end else begin
      multiply_buffer <= sample_valid & sample_buffer;
      multiply_chip <= sample_valid & sample_chip;
      multiply_block_end <= sample_valid & sample_block_end;
      multiply_frame <= sample_frame;
    end
  end

  // Add, round and saturate
  assign sum_i = 25'(product_ic) + 25'(product_qs);
  assign sum_q = 25'(product_qc) - 25'(product_is);

  msd_round_saturate #(
    .IN_WIDTH  (25),
    .SHIFT     (11),
    .OUT_WIDTH (12)
  ) u_round_i (
    .value  (sum_i),
    .result (round_i)
  );

  msd_round_saturate #(
    .IN_WIDTH  (25),
    .SHIFT     (11),
    .OUT_WIDTH (12)
  ) u_round_q (
    .value  (sum_q),
    .result (round_q)
  );

  always_ff @(posedge core_clk) begin
    derot_i <= round_i;
    derot_q <= round_q;
    chip_index <= multiply_chip_index;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      chip_valid <= 1'b0;
      chip_last <= 1'b0;
      sym_valid <= 1'b0;
      epoch_start <= 1'b0;
      epoch_frame <= 1'b0;
    end else begin
      chip_valid <= multiply_chip;
      chip_last <= multiply_chip & multiply_block_end;
      sym_valid <= multiply_buffer;
      epoch_start <= multiply_block_end;
      epoch_frame <= multiply_frame;
    end
  end

  assign sym_data = {derot_q, derot_i};

endmodule
