// Pilot select

// Front end
// The input stage, derotator and phase tracker together, with the table builder's outputs
// assumed as the build_start proof's release task proves them. The correlators that the
// properties speak of sit in the table builder. They take the derotator's output in every
// cycle of chip_valid, and they are read by the phase tracker in the cycle of corr_valid and
// by the table builder in the cycle of block_release.
module pilot_select_front_end (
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
  logic [4:0]  chip_index;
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
    .chip_index        (chip_index),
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

  // Follow every valid sample through the derotator
  // A sample reaches the correlators' input in the cycle in which chip_valid would be high for
  // it. The correlators hold a block's sum from the cycle after its last pilot (window) until
  // any later sample reaches them, and a block is clean from its first pilot until a sample
  // that is not one of its pilots reaches them.
  logic [1:0] cycle = 2'd0;
  logic       held = 1'b0;
  logic       chip_last_before = 1'b0;
  logic       reach_multiply = 1'b0;
  logic       reach_correlators = 1'b0;
  logic       window = 1'b0;
  logic       clean = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    held <= core_rst_n_s & (held | loop_valid) & ~block_release;
    chip_last_before <= core_rst_n_s & chip_valid & chip_last;
    reach_multiply <= core_rst_n_s & sample_valid;
    reach_correlators <= core_rst_n_s & reach_multiply;
    window <= core_rst_n_s & ((chip_valid & chip_last) | (window & ~reach_correlators));
    clean <= core_rst_n_s & ((chip_valid & (chip_index == 5'd0))
                             | (clean & ~(reach_correlators & ~chip_valid)));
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

  // Name the input stage's modes, which cannot be reached by hierarchy
  localparam logic [1:0] MODE_BLOCK = 2'd2;
  localparam logic [1:0] MODE_AFTER = 2'd3;

  // Follow a block end from the port register to the held loop result
  logic [9:0] block_end_at;
  logic       block_mode;
  logic       first_pilot_multiply;
  logic       first_pilot_correlators;

  assign block_end_at = {held, loop_valid, u_track.error_valid, u_track.stage3_valid,
                         u_track.stage2_valid, u_track.stage1_valid, corr_valid, chip_last,
                         u_derot.multiply_block_end, sample_block_end};
  assign block_mode = u_input.mode == MODE_BLOCK;
  assign first_pilot_multiply = u_derot.multiply_chip && u_derot.multiply_chip_index == 5'd0;
  assign first_pilot_correlators = chip_valid && chip_index == 5'd0;

  // Check that the correlators hold the block's sum when they are read
  always_comb begin
    if (started) begin
`ifdef WINDOW
      assert (!block_release || window);
      assert (!corr_valid || window);
`endif
`ifdef BLOCK
      assert (!(chip_valid && chip_last) || clean);
`endif
    end
  end

`ifdef REACH
  // Reach both reads and a sample outside a block
  always_comb begin
    cover (started && block_release);
    cover (started && chip_valid && chip_last);
    cover (started && reach_correlators && !chip_valid);
  end
`endif

  // Strengthen the induction
  always_comb begin
    if (started) begin
      assert (!u_input.ready_q || !u_input.block_wait);
      assert ((block_end_at & (block_end_at - 10'd1)) == 10'd0);
      assert (block_end_at == 10'd0 || u_input.block_wait);
      assert (block_end_at[9:1] == 9'd0 || (!u_input.port_valid && u_input.mode == MODE_AFTER));
      assert (!u_derot.multiply_block_end || u_derot.multiply_chip);
      assert (!chip_last || chip_valid);
      assert (!u_derot.multiply_chip || reach_multiply);
      assert (!chip_valid || reach_correlators);
`ifdef WINDOW
      assert (!chip_last || !reach_multiply);
      assert (block_end_at[9:3] == 7'd0 || (window && !reach_multiply && !reach_correlators));
`endif
`ifdef BLOCK
      assert (!block_mode || !reach_multiply || u_derot.multiply_chip);
      assert (!block_mode || !reach_multiply || u_derot.multiply_chip_index == u_input.chip);
      assert (!block_mode || first_pilot_multiply || !reach_correlators || chip_valid);
      assert (!block_mode || clean || first_pilot_multiply || first_pilot_correlators);
      assert (!block_mode || u_input.chip < 5'd2 || clean);
      assert (!u_derot.multiply_block_end || (clean && (!reach_correlators || chip_valid)));
`endif
    end
  end

endmodule
