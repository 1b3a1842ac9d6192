// Table build start

// Table builder
// A loop result must never reach the builder while a build is busy, so that the busy term of
// the start never decides it. The assumption on loop_valid is the loop_result task's claim.
module build_start_table_builder (
  input logic [97:0] free_inputs
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [97:0] inputs;

  logic        core_rst_n_s;
  logic        scan_en;
  logic        chip_valid;
  logic [4:0]  chip_index;
  logic        chip_last;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic        loop_valid;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;
  logic [11:0] active_ring_ratio;
  logic [17:0] active_radius;
  logic [7:0]  active_llr_scale;
  logic [1:0]  table_busy;

  // Hold each input for a whole cycle
  always_ff @(posedge core_clk) begin
    inputs <= free_inputs;
  end

  assign {core_rst_n_s, scan_en, chip_valid, chip_index, chip_last, derot_i, derot_q, loop_valid,
          rotation_cos, rotation_sin, active_ring_ratio, active_radius, active_llr_scale,
          table_busy} = inputs;

  msd_gain u_gain (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .scan_en           (scan_en),
    .chip_valid        (chip_valid),
    .chip_index        (chip_index),
    .chip_last         (chip_last),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .corr_valid        (),
    .corr1_i           (),
    .corr1_q           (),
    .loop_valid        (loop_valid),
    .rotation_cos      (rotation_cos),
    .rotation_sin      (rotation_sin),
    .active_ring_ratio (active_ring_ratio),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
    .block_release     (),
    .table_busy        (table_busy),
    .tbl_write         (),
    .tbl_set           (),
    .tbl_co            (),
    .tbl_index         (),
    .tbl_entry         (),
    .tbl_done          (),
    .tbl_radius        (),
    .tbl_llr_scale     ()
  );

  // Count cycles from time zero and from the last start
  logic [1:0] cycle = 2'd0;
  logic [5:0] start_age = 6'd63;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    if (u_gain.start) begin
      start_age <= 6'd1;
    end else if (start_age != 6'd63) begin
      start_age <= start_age + 6'd1;
    end
  end

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Assume no loop result within 41 cycles of a start
  always_comb begin
    if (loop_valid) begin
      assume (start_age >= 6'd42);
    end
  end

  // Name the builder's co-beam step (OP_CO), which cannot be reached by hierarchy
  localparam logic [1:0] OPERATION_CO = 2'd3;

  // Check from the first reset edge on
  logic started;
  logic building;

  assign started = cycle != 2'd0;
  assign building = started && u_gain.busy;

  // Check that no loop result meets a busy build
  always_comb begin
    if (started && (loop_valid || u_gain.pending)) begin
      assert (!u_gain.busy);
    end
  end

`ifdef REACH
  // Reach a start at the earliest loop result that the assumption allows
  always_comb begin
    cover (started && u_gain.start && start_age == 6'd42);
  end
`endif

  // Check that a build ends 39 cycles after its start
  always_comb begin
    if (building) begin
      assert (start_age <= 6'd39);
      assert (!u_gain.pending);
    end
    if (building && start_age <= 6'd36) begin
      assert (u_gain.step == start_age - 6'd1);
    end
    if (building && start_age >= 6'd36) begin
      assert (u_gain.step == 6'd35);
    end
    if (building && start_age == 6'd36) begin
      assert (u_gain.operand_valid);
      assert (u_gain.operand_operation == OPERATION_CO);
      assert (u_gain.operand_point == 4'd15);
    end
    if (building && start_age == 6'd37) begin
      assert (u_gain.product_valid);
      assert (u_gain.product_operation == OPERATION_CO);
      assert (u_gain.product_point == 4'd15);
    end
    if (building && start_age == 6'd38) begin
      assert (u_gain.tbl_write);
      assert (u_gain.tbl_co);
      assert (u_gain.tbl_index == 4'd15);
    end
  end

endmodule

// Loop result
// The input stage, derotator and phase tracker together, with the table builder's outputs
// assumed as the release task proves them.
module build_start_loop_result (
  input logic [152:0] free_inputs
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [152:0] inputs;

  logic        core_rst_n_s;
  logic        fabric_rst_n_s;
  logic        scan_en;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [11:0] cfg_ring_ratio;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_spacing;
  logic [17:0] cfg_radius;
  logic [7:0]  cfg_llr_scale;
  logic        cfg_commit_seq;
  logic [3:0]  status_clear;
  logic [10:0] ebuf_free;
  logic        block_release;
  logic        end_flush;
  logic        corr_valid;
  logic [17:0] corr1_i;
  logic [17:0] corr1_q;

  // Hold each input for a whole cycle
  always_ff @(posedge core_clk) begin
    inputs <= free_inputs;
  end

  assign {core_rst_n_s, fabric_rst_n_s, scan_en, s_axis_tdata, s_axis_tvalid, cfg_ring_ratio,
          cfg_kp, cfg_ki, cfg_spacing, cfg_radius, cfg_llr_scale, cfg_commit_seq, status_clear,
          ebuf_free, block_release, end_flush, corr_valid, corr1_i, corr1_q} = inputs;

  // Units
  logic [3:0]  active_kp;
  logic [3:0]  active_ki;
  logic        sample_accept;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_buffer;
  logic        sample_chip;
  logic [4:0]  sample_chip_index;
  logic        sample_block_end;
  logic        sample_frame;
  logic [11:0] phasor_cos;
  logic [11:0] phasor_sin;
  logic        chip_valid;
  logic        chip_last;
  logic        loop_valid;

  msd_input u_input (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
`ifdef RESET_ORDER_FIX
    // Free in every cycle, so that the proof covers any fabric reset
    .fabric_rst_n_s    (fabric_rst_n_s),
    .core_unused       (),
`endif
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (),
    .cfg_ring_ratio    (cfg_ring_ratio),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_spacing       (cfg_spacing),
    .cfg_radius        (cfg_radius),
    .cfg_llr_scale     (cfg_llr_scale),
    .cfg_commit_seq    (cfg_commit_seq),
    .core_loaded_seq   (),
    .core_status       (),
    .status_clear      (status_clear),
    .active_ring_ratio (),
    .active_kp         (active_kp),
    .active_ki         (active_ki),
    .active_radius     (),
    .active_llr_scale  (),
    .ebuf_free         (ebuf_free),
    .block_release     (block_release),
    .sample_accept     (sample_accept),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_buffer     (sample_buffer),
    .sample_chip       (sample_chip),
    .sample_chip_index (sample_chip_index),
    .sample_block_end  (sample_block_end),
    .sample_frame      (sample_frame),
    .port_busy         ()
  );

  msd_derot u_derot (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .phasor_cos        (phasor_cos),
    .phasor_sin        (phasor_sin),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_buffer     (sample_buffer),
    .sample_chip       (sample_chip),
    .sample_chip_index (sample_chip_index),
    .sample_block_end  (sample_block_end),
    .sample_frame      (sample_frame),
    .chip_valid        (chip_valid),
    .chip_index        (),
    .chip_last         (chip_last),
    .derot_i           (),
    .derot_q           (),
    .sym_valid         (),
    .sym_data          (),
    .epoch_start       (),
    .epoch_frame       (),
    .multiply_busy     (),
    .end_flush         (end_flush)
  );

  msd_track u_track (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (scan_en),
    .sample_accept (sample_accept),
    .active_kp     (active_kp),
    .active_ki     (active_ki),
    .corr_valid    (corr_valid),
    .corr1_i       (corr1_i),
    .corr1_q       (corr1_q),
    .phasor_cos    (phasor_cos),
    .phasor_sin    (phasor_sin),
    .loop_valid    (loop_valid),
    .rotation_cos  (),
    .rotation_sin  ()
  );

  // Record the history that the properties read
  logic [1:0] cycle = 2'd0;
  logic [5:0] release_age = 6'd63;
  logic [5:0] taken = 6'd0;
  logic       held = 1'b0;
  logic       chip_last_before = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    if (block_release) begin
      release_age <= 6'd1;
      taken <= 6'd0;
    end else begin
      if (release_age != 6'd63) begin
        release_age <= release_age + 6'd1;
      end
      if (sample_accept && taken != 6'd63) begin
        taken <= taken + 6'd1;
      end
    end
    held <= core_rst_n_s & (held | loop_valid) & ~block_release;
    chip_last_before <= core_rst_n_s & chip_valid & chip_last;
  end

  logic started;

  assign started = cycle != 2'd0;

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Assume the correlators' valid one cycle after the last pilot
  always_comb begin
    if (started) begin
      assume (corr_valid == chip_last_before);
    end
  end

  // Assume a release only for a loop result
  always_comb begin
    if (started && block_release) begin
      assume (loop_valid || held);
    end
  end

  // Check that no loop result comes within 41 cycles of a release
  always_comb begin
    if (started && loop_valid) begin
      assert (release_age >= 6'd42);
    end
  end

`ifdef REACH
  // Reach a loop result 42 cycles after a release with no reset between them
  logic reset_since_release = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_since_release <= block_release ? !core_rst_n_s : reset_since_release | !core_rst_n_s;
  end

  always_comb begin
    cover (started && loop_valid && release_age == 6'd42 && !reset_since_release && core_rst_n_s);
  end
`endif

  // Name the input stage's modes, which cannot be reached by hierarchy
  localparam logic [1:0] MODE_DATA = 2'd1;
  localparam logic [1:0] MODE_BLOCK = 2'd2;
  localparam logic [1:0] MODE_AFTER = 2'd3;

  // Follow a block end from the port register to the held loop result
  logic [9:0] block_end_at;
  logic [5:0] progress;

  assign block_end_at = {held, loop_valid, u_track.error_valid, u_track.stage3_valid,
                         u_track.stage2_valid, u_track.stage1_valid, corr_valid, chip_last,
                         u_derot.multiply_block_end, sample_block_end};

  // Count the samples of the next block already taken
  always_comb begin
    case (u_input.mode_next)
      MODE_DATA: progress = 6'd1;
      MODE_BLOCK: progress = 6'd2 + {1'b0, u_input.chip_next};
      default: progress = 6'd0;
    endcase
  end

  // Strengthen the induction
  always_comb begin
    if (started) begin
      assert (!u_input.ready_q || !u_input.block_wait);
      assert ((block_end_at & (block_end_at - 10'd1)) == 10'd0);
      assert (block_end_at == 10'd0 || u_input.block_wait);
      assert (block_end_at[9:1] == 9'd0 || (!u_input.port_valid && u_input.mode == MODE_AFTER));
      assert (!sample_block_end || taken >= 6'd33);
      assert (release_age == 6'd63 || taken < release_age);
      assert (progress <= taken);
      assert (!u_derot.multiply_block_end || release_age >= 6'd35);
      assert (!chip_last || release_age >= 6'd36);
      assert (!corr_valid || release_age >= 6'd37);
      assert (!u_track.stage1_valid || release_age >= 6'd38);
      assert (!u_track.stage2_valid || release_age >= 6'd39);
      assert (!u_track.stage3_valid || release_age >= 6'd40);
      assert (!u_track.error_valid || release_age >= 6'd41);
      assert (!held || release_age >= 6'd43);
    end
  end

endmodule

// Release
// The table builder's outputs that the loop_result task assumes.
module build_start_release (
  input logic [97:0] free_inputs
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [97:0] inputs;

  logic        core_rst_n_s;
  logic        scan_en;
  logic        chip_valid;
  logic [4:0]  chip_index;
  logic        chip_last;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic        loop_valid;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;
  logic [11:0] active_ring_ratio;
  logic [17:0] active_radius;
  logic [7:0]  active_llr_scale;
  logic [1:0]  table_busy;
  logic        corr_valid;
  logic        block_release;

  // Hold each input for a whole cycle
  always_ff @(posedge core_clk) begin
    inputs <= free_inputs;
  end

  assign {core_rst_n_s, scan_en, chip_valid, chip_index, chip_last, derot_i, derot_q, loop_valid,
          rotation_cos, rotation_sin, active_ring_ratio, active_radius, active_llr_scale,
          table_busy} = inputs;

  msd_gain u_gain (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .scan_en           (scan_en),
    .chip_valid        (chip_valid),
    .chip_index        (chip_index),
    .chip_last         (chip_last),
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .corr_valid        (corr_valid),
    .corr1_i           (),
    .corr1_q           (),
    .loop_valid        (loop_valid),
    .rotation_cos      (rotation_cos),
    .rotation_sin      (rotation_sin),
    .active_ring_ratio (active_ring_ratio),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
    .block_release     (block_release),
    .table_busy        (table_busy),
    .tbl_write         (),
    .tbl_set           (),
    .tbl_co            (),
    .tbl_index         (),
    .tbl_entry         (),
    .tbl_done          (),
    .tbl_radius        (),
    .tbl_llr_scale     ()
  );

  // Record the history that the properties read
  logic [1:0] cycle = 2'd0;
  logic       held = 1'b0;
  logic       chip_last_before = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    held <= core_rst_n_s & (held | loop_valid) & ~block_release;
    chip_last_before <= core_rst_n_s & chip_valid & chip_last;
  end

  logic started;

  assign started = cycle != 2'd0;

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Check the correlators' valid and the release
  always_comb begin
    if (started) begin
      assert (corr_valid == chip_last_before);
      assert (!block_release || loop_valid || held);
      assert (held == u_gain.pending);
    end
  end

endmodule

// Reach
// Both environments above allow the tightest case, so their assumptions are not vacuous.
module build_start_reach (
  input logic [97:0] builder_inputs,
  input logic [152:0] loop_inputs
);

  build_start_table_builder u_table_builder (
    .free_inputs (builder_inputs)
  );

  build_start_loop_result u_loop_result (
    .free_inputs (loop_inputs)
  );

endmodule
