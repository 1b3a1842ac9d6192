// Phase tracker

module msd_track (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,

  // Accept on the sample port
  input  logic        sample_accept,

  // Loop gains of the active set
  input  logic [3:0]  active_kp,
  input  logic [3:0]  active_ki,

  // Own-beam correlation at the end of a block
  input  logic        corr_valid,
  input  logic [17:0] corr1_i,
  input  logic [17:0] corr1_q,

  // Phasor of the next sample
  output logic [11:0] phasor_cos,
  output logic [11:0] phasor_sin,

  // Loop result and the phasor of the proportional step
  output logic        loop_valid,
  output logic [11:0] rotation_cos,
  output logic [11:0] rotation_sin
);

  localparam int VECTOR_WIDTH = 20;

  typedef logic signed [VECTOR_WIDTH-1:0] vector_t;

  logic [23:0]  theta;
  logic [23:0]  theta_current;
  logic [23:0]  frequency;
  logic [23:0]  step;
  logic         nco_enable;
  logic         nco_clk;

  vector_t      start_x;
  vector_t      start_y;
  logic [15:0]  start_z;
  vector_t      first_x;
  vector_t      first_y;
  logic [15:0]  first_z;
  vector_t      second_x;
  vector_t      second_y;
  logic [15:0]  second_z;
  vector_t      third_x;
  vector_t      third_y;
  logic [15:0]  third_z;
  // The last stage keeps only the angle
  /* verilator lint_off UNUSEDSIGNAL */
  vector_t      fourth_x;
  vector_t      fourth_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  fourth_z;
  vector_t      stage1_x;
  vector_t      stage1_y;
  logic [15:0]  stage1_z;
  vector_t      stage2_x;
  vector_t      stage2_y;
  logic [15:0]  stage2_z;
  vector_t      stage3_x;
  vector_t      stage3_y;
  logic [15:0]  stage3_z;
  logic [15:0]  phase_error;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         stage3_valid;
  logic         error_valid;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  logic         error_clk;

  logic [23:0]  error_scaled;
  logic [23:0]  proportional;
  logic [23:0]  integral;
  logic [24:0]  frequency_sum;
  logic [23:0]  frequency_next;
  logic         phase_reference;
  logic         loop_enable;
  logic         loop_clk;

  logic [8:0]   phase_index;
  logic [11:0]  table_cos;
  logic [11:0]  table_sin;
  logic         rotation_clk;

  // Angle of one CORDIC step, 2^16 to a turn
  function automatic logic [15:0] cordic_angle(input int i);
    case (i)
      0: cordic_angle = 16'd8192;
      1: cordic_angle = 16'd4836;
      2: cordic_angle = 16'd2555;
      3: cordic_angle = 16'd1297;
      4: cordic_angle = 16'd651;
      5: cordic_angle = 16'd326;
      6: cordic_angle = 16'd163;
      7: cordic_angle = 16'd81;
      8: cordic_angle = 16'd41;
      9: cordic_angle = 16'd20;
      10: cordic_angle = 16'd10;
      default: cordic_angle = 16'd5;
    endcase
  endfunction

  // Rotate towards the positive x axis in CORDIC steps first to last
  task automatic cordic_steps(
    input  vector_t     x_in,
    input  vector_t     y_in,
    input  logic [15:0] z_in,
    input  int          first,
    input  int          last,
    output vector_t     x_out,
    output vector_t     y_out,
    output logic [15:0] z_out
  );
    vector_t     x;
    vector_t     y;
    vector_t     x_shifted;
    vector_t     y_shifted;
    logic [15:0] z;

    x = x_in;
    y = y_in;
    z = z_in;
    for (int i = first; i <= last; i++) begin
      x_shifted = x >>> i;
      y_shifted = y >>> i;
      if (!y[VECTOR_WIDTH-1]) begin
        x = x + y_shifted;
        y = y - x_shifted;
        z = z + cordic_angle(i);
      end else begin
        x = x - y_shifted;
        y = y + x_shifted;
        z = z - cordic_angle(i);
      end
    end
    x_out = x;
    y_out = y;
    z_out = z;
  endtask

  // Divide by 2^n with rounding, n from a register
  function automatic logic [23:0] round_shift(input logic [23:0] value, input logic [3:0] shift);
    logic signed [24:0] half;
    logic signed [24:0] biased;

    half = 25'($unsigned(1) << shift) >>> 1;
    if (value[23] && shift != 4'd0) begin
      half = half - 25'sd1;
    end
    biased = $signed({value[23], value}) + half;
    round_shift = 24'(biased >>> shift);
  endfunction

  // Start the vector in the right half plane
  always_comb begin
    start_x = VECTOR_WIDTH'($signed(corr1_i));
    start_y = VECTOR_WIDTH'($signed(corr1_q));
    start_z = 16'd0;
    if (corr1_i[17]) begin
      start_x = -start_x;
      start_y = -start_y;
      start_z = 16'd32768;
    end
  end

  // Run steps 0 and 1 after the half-plane flip
  always_comb begin
    cordic_steps(start_x, start_y, start_z, 0, 1, first_x, first_y, first_z);
  end

  msd_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (corr_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_x <= first_x;
    stage1_y <= first_y;
    stage1_z <= first_z;
  end

  // Run steps 2 to 4
  always_comb begin
    cordic_steps(stage1_x, stage1_y, stage1_z, 2, 4, second_x, second_y, second_z);
  end

  msd_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_x <= second_x;
    stage2_y <= second_y;
    stage2_z <= second_z;
  end

  // Run steps 5 to 7
  always_comb begin
    cordic_steps(stage2_x, stage2_y, stage2_z, 5, 7, third_x, third_y, third_z);
  end

  msd_clock_gate u_stage3_gate (
    .clk         (core_clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_x <= third_x;
    stage3_y <= third_y;
    stage3_z <= third_z;
  end

  // Run steps 8 to 11
  // Step 11 needs only the sign of y, so this stage has three adders in
  // series like the others.
  always_comb begin
    cordic_steps(stage3_x, stage3_y, stage3_z, 8, 11, fourth_x, fourth_y, fourth_z);
  end

  msd_clock_gate u_error_gate (
    .clk         (core_clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    phase_error <= fourth_z;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      error_valid <= 1'b0;
      loop_valid <= 1'b0;
    end else begin
      stage1_valid <= corr_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      error_valid <= stage3_valid;
      loop_valid <= error_valid;
    end
  end

  // Apply the loop gains
  // The first block after a core reset takes its whole error into the phase
  // and none into the frequency, because that error is mostly the channel's
  // static phase.
  assign error_scaled = {phase_error, 8'd0};
  assign proportional = round_shift(error_scaled, phase_reference ? 4'd0 : active_kp);
  assign integral = phase_reference ? 24'd0 : round_shift(error_scaled, active_ki);
  assign frequency_sum = $signed({frequency[23], frequency}) + $signed({integral[23], integral});

  always_comb begin
    if (frequency_sum[24] != frequency_sum[23]) begin
      frequency_next = {frequency_sum[24], {23{~frequency_sum[24]}}};
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  assign loop_enable = error_valid | ~core_rst_n_s;

  msd_clock_gate u_loop_gate (
    .clk         (core_clk),
    .enable      (loop_enable),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!core_rst_n_s) begin
      frequency <= 24'd0;
      step <= 24'd0;
      phase_reference <= 1'b1;
    end else begin
      frequency <= frequency_next;
      step <= proportional;
      phase_reference <= 1'b0;
    end
  end

  // Advance the NCO
  // After a block the phase restarts from the last pilot's phase, with the new
  // frequency and the proportional step, while the port holds ready low.
  assign nco_enable = sample_accept | loop_valid | ~core_rst_n_s;

  msd_clock_gate u_nco_gate (
    .clk         (core_clk),
    .enable      (nco_enable),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  always_ff @(posedge nco_clk) begin
    if (!core_rst_n_s) begin
      theta <= 24'd0;
      theta_current <= 24'd0;
    end else if (loop_valid) begin
      theta <= theta_current + frequency + step;
    end else begin
      theta <= theta + frequency;
      theta_current <= theta;
    end
  end

  // Look up the phasor
  // The cycle of the NCO update looks up the proportional step instead, which
  // no sample reads because the port is held.
  always_comb begin
    if (loop_valid) begin
      phase_index = step[23:15] + {8'd0, step[14]};
    end else begin
      phase_index = theta[23:15] + {8'd0, theta[14]};
    end
  end

  msd_phasor_table u_phasor (
    .index     (phase_index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  assign phasor_cos = table_cos;
  assign phasor_sin = table_sin;

  msd_clock_gate u_rotation_gate (
    .clk         (core_clk),
    .enable      (loop_valid),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    rotation_cos <= table_cos;
    rotation_sin <= table_sin;
  end

`ifndef SYNTHESIS
  // Check that no sample meets a stale phase
  logic update_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= (update_pending | corr_valid) & ~loop_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n_s) begin
      assert (!(sample_accept && (update_pending || corr_valid || loop_valid)))
        else $error("sample accepted before the NCO update of a block");
    end
  end
`endif

endmodule
