// Derotator reset terms

// Derotator
// Outside a core reset each of the three registers must hold its data input of the cycle
// before, so that its reset term decides nothing there. Inside a reset every derotator
// register that reads them must be cleared.
module derotator_reset_derotator (
  input logic        core_clk,
  input logic        core_rst_n_s,
  input logic [11:0] phasor_cos,
  input logic [11:0] phasor_sin,
  input logic        sample_valid,
  input logic [11:0] sample_i,
  input logic [11:0] sample_q,
  input logic        sample_buffer,
  input logic        sample_chip,
  input logic [4:0]  sample_chip_index,
  input logic        sample_block_end,
  input logic        sample_frame,
  input logic        end_flush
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
    .chip_valid        (),
    .chip_index        (),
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

  // Record the reset and the registers' data inputs
  logic [1:0] cycle = 2'd0;
  logic       reset_before = 1'b0;
  logic       reset_first_before = 1'b0;
  logic       block_end_input_before;
  logic       chip_input_before;
  logic       symbol_input_before;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    reset_before <= !core_rst_n_s;
    reset_first_before <= !core_rst_n_s && !reset_before;
    block_end_input_before <= sample_valid & sample_block_end;
    chip_input_before <= sample_valid & sample_chip;
    symbol_input_before <= u_derot.multiply_buffer | end_flush;
  end

  logic started;

  assign started = cycle != 2'd0;

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Assume that a reset lasts at least two cycles
  always_comb begin
    if (reset_first_before) begin
      assume (!core_rst_n_s);
    end
  end

  // Assume the input stage's and elastic buffer's registers cleared by the reset
  always_comb begin
    if (started && reset_before) begin
`ifdef SAMPLE
      assume (!sample_valid);
`endif
`ifdef SYMBOL
      assume (!end_flush);
`endif
    end
  end

  // Check each register outside a reset and its readers inside one
  always_comb begin
    if (started && core_rst_n_s) begin
`ifdef BLOCK_END
      assert (u_derot.multiply_block_end == block_end_input_before);
`endif
`ifdef CHIP
      assert (u_derot.multiply_chip == chip_input_before);
`endif
`ifdef SYMBOL
      assert (u_derot.sym_valid == symbol_input_before);
`endif
    end
    if (started && reset_before) begin
`ifdef BLOCK_END
      assert (!u_derot.epoch_start && !u_derot.chip_last);
`endif
`ifdef CHIP
      assert (!u_derot.chip_valid && !u_derot.chip_last);
`endif
    end
  end

endmodule

// Input stage
// The port register, and with it sample_valid, is clear in every cycle after a reset edge.
module derotator_reset_input_stage (
  input logic [114:0] free_inputs
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [114:0] inputs;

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

  // Hold each input for a whole cycle
  always_ff @(posedge core_clk) begin
    inputs <= free_inputs;
  end

  assign {core_rst_n_s, fabric_rst_n_s, scan_en, s_axis_tdata, s_axis_tvalid, cfg_ring_ratio,
          cfg_kp, cfg_ki, cfg_spacing, cfg_radius, cfg_llr_scale, cfg_commit_seq, status_clear,
          ebuf_free, block_release} = inputs;

  logic sample_valid;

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
    .sample_i          (),
    .sample_q          (),
    .sample_buffer     (),
    .sample_chip       (),
    .sample_chip_index (),
    .sample_block_end  (),
    .sample_frame      (),
    .port_busy         ()
  );

  // Record the reset
  logic [1:0] cycle = 2'd0;
  logic       reset_before = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    reset_before <= !core_rst_n_s;
  end

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Check the sample after a reset edge
  always_comb begin
    if (cycle != 2'd0 && reset_before) begin
      assert (!sample_valid);
    end
  end

endmodule

// Elastic buffer
// The buffer's end flush is clear in every cycle after a reset edge, and so is every register
// that reads sym_valid or multiply_busy, except the lower half of the word being paired. No
// memory write takes a lower half loaded before the last reset cycle. The memories are cut
// out: their read data is free.
module derotator_reset_elastic_buffer (
  input logic [32:0] free_inputs
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [32:0] inputs;

  logic        core_rst_n_s;
  logic        scan_en;
  logic        sym_valid;
  logic [23:0] sym_data;
  logic        epoch_start;
  logic        epoch_frame;
  logic        buf_ready;
  logic        stream_end;
  logic        port_busy;
  logic        multiply_busy;

  // Hold each input for a whole cycle
  always_ff @(posedge core_clk) begin
    inputs <= free_inputs;
  end

  assign {core_rst_n_s, scan_en, sym_valid, sym_data, epoch_start, epoch_frame, buf_ready,
          stream_end, port_busy, multiply_busy} = inputs;

  logic end_flush;

  msd_ebuf u_ebuf (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (scan_en),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .epoch_start   (epoch_start),
    .epoch_frame   (epoch_frame),
    .ebuf_free     (),
    .buf_valid     (),
    .buf_ready     (buf_ready),
    .buf_sample    (),
    .buf_set       (),
    .buf_frame     (),
    .stream_end    (stream_end),
    .port_busy     (port_busy),
    .multiply_busy (multiply_busy),
    .end_armed     (),
    .end_flush     (end_flush)
  );

  // Record the reset and the loads of the lower half
  logic [1:0] cycle = 2'd0;
  logic       reset_before = 1'b0;
  logic       lower_fresh = 1'b0;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    reset_before <= !core_rst_n_s;
    lower_fresh <= core_rst_n_s & (lower_fresh | u_ebuf.lower_load);
  end

  logic started;

  assign started = cycle != 2'd0;

  // Assume the power-up reset
  always_comb begin
    if (cycle < 2'd2) begin
      assume (!core_rst_n_s);
    end
  end

  // Check the registers after a reset edge
  always_comb begin
    if (started && reset_before) begin
      assert (!end_flush);
      assert (!u_ebuf.pending && !u_ebuf.write_valid && u_ebuf.fill_word == 10'd0);
      assert (u_ebuf.ebuf_free == 11'd1024);
      assert (!u_ebuf.end_armed && !u_ebuf.pad_valid && u_ebuf.pad_word == 10'd0);
    end
  end

  // Check the lower half of every written word
  always_comb begin
    if (started) begin
      assert (!u_ebuf.write_valid || lower_fresh);
      assert (!u_ebuf.pending || lower_fresh);
    end
  end

endmodule
