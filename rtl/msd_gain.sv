// Gain estimator and table builder

module msd_gain (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,

  // Derotated pilots
  input  logic        chip_valid,
  input  logic [4:0]  chip_index,
  input  logic        chip_last,
  input  logic [11:0] derot_i,
  input  logic [11:0] derot_q,

  // Own-beam correlation to the phase tracker
  output logic        corr_valid,
  output logic [17:0] corr1_i,
  output logic [17:0] corr1_q,

  // Loop result
  input  logic        loop_valid,
  input  logic [11:0] rotation_cos,
  input  logic [11:0] rotation_sin,

  // Active set
  input  logic [11:0] active_ring_ratio,
  input  logic [17:0] active_radius,
  input  logic [7:0]  active_llr_scale,

  // Block taken, to the input stage
  output logic        block_release,

  // Tables to the search
  input  logic [1:0]  table_busy,
  output logic        tbl_write,
  output logic        tbl_set,
  output logic        tbl_co,
  output logic [3:0]  tbl_index,
  output logic [25:0] tbl_entry,
  output logic        tbl_done,
  output logic [17:0] tbl_radius,
  output logic [7:0]  tbl_llr_scale
);

  typedef enum logic [1:0] {
    OP_ROTATE_OWN,
    OP_ROTATE_CO,
    OP_OWN,
    OP_CO
  } operation_t;

  // Steps of a build: two gain rotations, one idle step for the rotated gain
  // to come back, then the 16 own and the 16 co-beam entries
  localparam logic [5:0] STEP_OWN = 6'd3;
  localparam logic [5:0] STEP_CO = 6'd19;
  localparam logic [5:0] STEP_LAST = 6'd34;

  logic signed [17:0] corr2_i;
  logic signed [17:0] corr2_q;

  logic [12:0]        gain1_i;
  logic [12:0]        gain1_q;
  logic [12:0]        gain2_i;
  logic [12:0]        gain2_q;
  logic [22:0]        inner_product;
  logic [11:0]        inner_next;

  logic               pending;
  logic               busy;
  logic               start;
  logic [5:0]         step;
  logic               issue;
  logic               build_clk;

  logic [12:0]        own_i;
  logic [12:0]        own_q;
  logic [12:0]        co_i;
  logic [12:0]        co_q;
  logic [11:0]        inner;
  logic [12:0]        rotated_own_i;
  logic [12:0]        rotated_own_q;
  logic [12:0]        rotated_co_i;
  logic [12:0]        rotated_co_q;

  operation_t         operation;
  logic [3:0]         point;
  logic signed [12:0] select_g_i;
  logic signed [12:0] select_g_q;
  logic signed [11:0] select_s_i;
  logic signed [11:0] select_s_q;

  logic               operand_valid;
  operation_t         operand_operation;
  logic [3:0]         operand_point;
  logic signed [12:0] operand_g_i;
  logic signed [12:0] operand_g_q;
  logic signed [11:0] operand_s_i;
  logic signed [11:0] operand_s_q;
  logic               operand_clk;

  logic               product_valid;
  operation_t         product_operation;
  logic [3:0]         product_point;
  logic signed [24:0] product_ii;
  logic signed [24:0] product_qq;
  logic signed [24:0] product_iq;
  logic signed [24:0] product_qi;
  logic               product_clk;

  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic [12:0]        result_i;
  logic [12:0]        result_q;
  logic               rotated_own_load;
  logic               rotated_co_load;
  logic               entry_load;
  logic               rotated_own_clk;
  logic               rotated_co_clk;
  logic               entry_clk;

  // Correlate with both pilot codes
  // A pilot of -2048 with a chip of -1 gives +2048, which does not fit in 12
  // bits, so the negation is widened before the sum.
  always_ff @(posedge core_clk) begin
    if (chip_valid) begin
      if (chip_index == 5'd0) begin
        corr1_i <= 18'($signed(derot_i));
        corr1_q <= 18'($signed(derot_q));
        corr2_i <= 18'($signed(derot_i));
        corr2_q <= 18'($signed(derot_q));
      end else begin
        corr1_i <= $signed(corr1_i) + (chip_index[1] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
        corr1_q <= $signed(corr1_q) + (chip_index[1] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
        corr2_i <= corr2_i + (chip_index[0] ? -18'($signed(derot_i)) : 18'($signed(derot_i)));
        corr2_q <= corr2_q + (chip_index[0] ? -18'($signed(derot_q)) : 18'($signed(derot_q)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= chip_valid & chip_last;
    end
  end

  // Round the correlations to the gains
  msd_round_saturate #(.IN_WIDTH(18), .SHIFT(5), .OUT_WIDTH(13)) u_gain1_i (.value($signed(corr1_i)), .result(gain1_i));
  msd_round_saturate #(.IN_WIDTH(18), .SHIFT(5), .OUT_WIDTH(13)) u_gain1_q (.value($signed(corr1_q)), .result(gain1_q));
  msd_round_saturate #(.IN_WIDTH(18), .SHIFT(5), .OUT_WIDTH(13)) u_gain2_i (.value(corr2_i), .result(gain2_i));
  msd_round_saturate #(.IN_WIDTH(18), .SHIFT(5), .OUT_WIDTH(13)) u_gain2_q (.value(corr2_q), .result(gain2_q));

  // Scale the inner ring
  assign inner_product = 23'(active_ring_ratio) * 23'd1448;
  assign inner_next = 12'((inner_product + 23'd2048) >> 12);

  // Start a build once the loop result is in and the target set is free
  assign start = (loop_valid | pending) & ~busy & ~table_busy[tbl_set];
  assign block_release = start;
  assign issue = busy & (step != 6'd2) & (step <= STEP_LAST);

  // Stay busy until the done pulse, so that the set and the rotated gains
  // stay with the build that is still in the pipeline.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      pending <= 1'b0;
      busy <= 1'b0;
      step <= 6'd0;
      tbl_set <= 1'b0;
    end else begin
      pending <= (pending | loop_valid) & ~start;
      if (start) begin
        busy <= 1'b1;
        step <= 6'd0;
      end else if (tbl_done) begin
        busy <= 1'b0;
      end else if (busy && step <= STEP_LAST) begin
        step <= step + 6'd1;
      end
      if (tbl_done) begin
        tbl_set <= ~tbl_set;
      end
    end
  end

  // Take the block's gains and the active set's values
  msd_clock_gate u_build_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (build_clk)
  );

  always_ff @(posedge build_clk) begin
    own_i <= gain1_i;
    own_q <= gain1_q;
    co_i <= gain2_i;
    co_q <= gain2_q;
    inner <= inner_next;
    tbl_radius <= active_radius;
    tbl_llr_scale <= active_llr_scale;
  end

  // Select the operands of a step
  always_comb begin
    if (step == 6'd0) begin
      operation = OP_ROTATE_OWN;
    end else if (step == 6'd1) begin
      operation = OP_ROTATE_CO;
    end else if (step < STEP_CO) begin
      operation = OP_OWN;
    end else begin
      operation = OP_CO;
    end
  end

  assign point = (step < STEP_CO) ? 4'(step - STEP_OWN) : 4'(step - STEP_CO);

  always_comb begin
    case (operation)
      OP_ROTATE_OWN: begin
        select_g_i = own_i;
        select_g_q = own_q;
      end
      OP_ROTATE_CO: begin
        select_g_i = co_i;
        select_g_q = co_q;
      end
      OP_OWN: begin
        select_g_i = rotated_own_i;
        select_g_q = rotated_own_q;
      end
      default: begin
        select_g_i = rotated_co_i;
        select_g_q = rotated_co_q;
      end
    endcase
  end

  // Rotate by the conjugate of the step's phasor, or scale a unit point
  always_comb begin
    case (operation)
      OP_ROTATE_OWN,
      OP_ROTATE_CO: begin
        select_s_i = rotation_cos;
        select_s_q = -$signed(rotation_sin);
      end
      default: begin
        unit_point(point, inner, select_s_i, select_s_q);
      end
    endcase
  end

  // Constellation point with the inner ring scaled
  task automatic unit_point(
    input  logic [3:0]         index,
    input  logic [11:0]        inner_value,
    output logic signed [11:0] point_i,
    output logic signed [11:0] point_q
  );
    case (index)
      4'd0: begin
        point_i = 12'sd1448;
        point_q = 12'sd1448;
      end
      4'd1: begin
        point_i = 12'sd1448;
        point_q = -12'sd1448;
      end
      4'd2: begin
        point_i = -12'sd1448;
        point_q = 12'sd1448;
      end
      4'd3: begin
        point_i = -12'sd1448;
        point_q = -12'sd1448;
      end
      4'd4: begin
        point_i = 12'sd1978;
        point_q = 12'sd530;
      end
      4'd5: begin
        point_i = 12'sd1978;
        point_q = -12'sd530;
      end
      4'd6: begin
        point_i = -12'sd1978;
        point_q = 12'sd530;
      end
      4'd7: begin
        point_i = -12'sd1978;
        point_q = -12'sd530;
      end
      4'd8: begin
        point_i = 12'sd530;
        point_q = 12'sd1978;
      end
      4'd9: begin
        point_i = 12'sd530;
        point_q = -12'sd1978;
      end
      4'd10: begin
        point_i = -12'sd530;
        point_q = 12'sd1978;
      end
      4'd11: begin
        point_i = -12'sd530;
        point_q = -12'sd1978;
      end
      4'd12: begin
        point_i = $signed(inner_value);
        point_q = $signed(inner_value);
      end
      4'd13: begin
        point_i = $signed(inner_value);
        point_q = -$signed(inner_value);
      end
      4'd14: begin
        point_i = -$signed(inner_value);
        point_q = $signed(inner_value);
      end
      default: begin
        point_i = -$signed(inner_value);
        point_q = -$signed(inner_value);
      end
    endcase
  endtask

  // Register the operands
  msd_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_operation <= operation;
    operand_point <= point;
    operand_g_i <= select_g_i;
    operand_g_q <= select_g_q;
    operand_s_i <= select_s_i;
    operand_s_q <= select_s_q;
  end

  // Multiply
  msd_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_operation <= operand_operation;
    product_point <= operand_point;
    product_ii <= operand_g_i * operand_s_i;
    product_qq <= operand_g_q * operand_s_q;
    product_iq <= operand_g_i * operand_s_q;
    product_qi <= operand_g_q * operand_s_i;
  end

  // Add, round and saturate
  assign sum_i = 26'(product_ii) - 26'(product_qq);
  assign sum_q = 26'(product_iq) + 26'(product_qi);

  msd_round_saturate #(.IN_WIDTH(26), .SHIFT(11), .OUT_WIDTH(13)) u_result_i (.value(sum_i), .result(result_i));
  msd_round_saturate #(.IN_WIDTH(26), .SHIFT(11), .OUT_WIDTH(13)) u_result_q (.value(sum_q), .result(result_q));

  assign rotated_own_load = product_valid & (product_operation == OP_ROTATE_OWN);
  assign rotated_co_load = product_valid & (product_operation == OP_ROTATE_CO);
  assign entry_load = product_valid & (product_operation == OP_OWN || product_operation == OP_CO);

  // Keep the rotated gains
  msd_clock_gate u_rotated_own_gate (
    .clk         (core_clk),
    .enable      (rotated_own_load),
    .test_enable (scan_en),
    .gated_clk   (rotated_own_clk)
  );

  always_ff @(posedge rotated_own_clk) begin
    rotated_own_i <= result_i;
    rotated_own_q <= result_q;
  end

  msd_clock_gate u_rotated_co_gate (
    .clk         (core_clk),
    .enable      (rotated_co_load),
    .test_enable (scan_en),
    .gated_clk   (rotated_co_clk)
  );

  always_ff @(posedge rotated_co_clk) begin
    rotated_co_i <= result_i;
    rotated_co_q <= result_q;
  end

  // Write the table entries
  msd_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    tbl_co <= (product_operation == OP_CO);
    tbl_index <= product_point;
    tbl_entry <= {result_q, result_i};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      tbl_write <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      tbl_write <= entry_load;
      tbl_done <= tbl_write & tbl_co & (tbl_index == 4'd15);
    end
  end

endmodule
