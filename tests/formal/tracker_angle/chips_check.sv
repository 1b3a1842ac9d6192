// Chip order claims

module chips_check (
  input logic        reset_next,
  input logic        fabric_reset_next,
  input logic [31:0] tdata_next,
  input logic        tvalid_next,
  input logic [11:0] ring_ratio_next,
  input logic [3:0]  kp_next,
  input logic [3:0]  ki_next,
  input logic [15:0] spacing_next,
  input logic [17:0] radius_next,
  input logic [7:0]  llr_scale_next,
  input logic        commit_seq_next,
  input logic [3:0]  status_clear_next,
  input logic [10:0] ebuf_free_next,
  input logic        block_release_next,
  input logic [11:0] phasor_cos_next,
  input logic [11:0] phasor_sin_next,
  input logic        end_flush_next,
  input logic        scan_en
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Drive the inputs from core_clk registers, so that they change on the rising edge only, as in the design
  logic        core_rst_n_s;
  logic        fabric_rst_n_s;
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
  logic [11:0] phasor_cos;
  logic [11:0] phasor_sin;
  logic        end_flush;

  always_ff @(posedge core_clk) begin
    core_rst_n_s <= reset_next;
    fabric_rst_n_s <= fabric_reset_next;
    s_axis_tdata <= tdata_next;
    s_axis_tvalid <= tvalid_next;
    cfg_ring_ratio <= ring_ratio_next;
    cfg_kp <= kp_next;
    cfg_ki <= ki_next;
    cfg_spacing <= spacing_next;
    cfg_radius <= radius_next;
    cfg_llr_scale <= llr_scale_next;
    cfg_commit_seq <= commit_seq_next;
    status_clear <= status_clear_next;
    ebuf_free <= ebuf_free_next;
    block_release <= block_release_next;
    phasor_cos <= phasor_cos_next;
    phasor_sin <= phasor_sin_next;
    end_flush <= end_flush_next;
  end

  // Input stage and derotator as the top level joins them
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_buffer;
  logic        sample_chip;
  logic [4:0]  sample_chip_index;
  logic        sample_block_end;
  logic        sample_frame;
  logic        chip_valid;
  logic [4:0]  chip_index;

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
    .active_kp         (),
    .active_ki         (),
    .active_radius     (),
    .active_llr_scale  (),
    .ebuf_free         (ebuf_free),
    .block_release     (block_release),
    .sample_accept     (),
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
    .chip_last         (),
    .derot_i           (),
    .derot_q           (),
    .sym_valid         (),
    .sym_data          (),
    .epoch_start       (),
    .epoch_frame       (),
    .multiply_busy     (),
    .end_flush         (end_flush)
  );

  // Follow the chip order at the derotator's output
  logic       reset_seen;
  logic       chip_seen;
  logic [4:0] last_index;
  logic       in_order;

  chip_order u_order (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .chip_valid   (chip_valid),
    .chip_index   (chip_index),
    .reset_seen   (reset_seen),
    .chip_seen    (chip_seen),
    .last_index   (last_index),
    .in_order     (in_order)
  );

  // Find the latest chip index at the output and in the multiplier stage
  logic       output_known;
  logic [4:0] output_latest;
  logic       multiply_known;
  logic [4:0] multiply_latest;

  assign output_known = chip_valid | chip_seen;
  assign output_latest = chip_valid ? chip_index : last_index;
  assign multiply_known = u_derot.multiply_chip | output_known;
  assign multiply_latest = u_derot.multiply_chip ? u_derot.multiply_chip_index : output_latest;

  always_comb begin
    if (reset_seen) begin
      // Keep the multiplier stage one chip ahead of the output
      assert (!u_derot.multiply_chip || (u_derot.multiply_chip_index == 5'd0)
              || (output_known && (u_derot.multiply_chip_index == output_latest + 5'd1)));

      // Keep the block count on the last chip sent
      // Modes 2 and 3 of the input stage (in a block, after it) follow a chip.
      assert (!u_input.mode[1] || (multiply_known && (u_input.chip == multiply_latest)));

      // Claim: the correlators see each block from chip 0, one chip at a time
      assert (in_order);
    end
  end

endmodule
