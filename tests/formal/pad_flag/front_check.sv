// Input stage to buffer proof top

module front_check (
  input logic        core_rst_n_s,
  input logic        fabric_rst_n_s,
  input logic [31:0] s_axis_tdata,
  input logic        s_axis_tvalid,
  input logic [11:0] cfg_ring_ratio,
  input logic [3:0]  cfg_kp,
  input logic [3:0]  cfg_ki,
  input logic [15:0] cfg_spacing,
  input logic [17:0] cfg_radius,
  input logic [7:0]  cfg_llr_scale,
  input logic        cfg_commit_seq,
  input logic [3:0]  status_clear,
  input logic        block_release,
  input logic [11:0] phasor_cos,
  input logic [11:0] phasor_sin,
  input logic        buf_ready,
  input logic        stream_end
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  logic [10:0] ebuf_free;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_buffer;
  logic        sample_chip;
  logic [4:0]  sample_chip_index;
  logic        sample_block_end;
  logic        sample_frame;
  logic        port_busy;
  logic        sym_valid;
  logic [23:0] sym_data;
  logic        epoch_start;
  logic        epoch_frame;
  logic        multiply_busy;
  logic        end_flush;

  // Hold scan shift off
  // A high scan_en opens every clock gate, and the RTL has no scan path here, so gated registers would load in idle cycles.
  msd_input u_input (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
`ifdef RESET_ORDER_FIX
    // Free in every cycle, so that the proof covers any fabric reset
    .fabric_rst_n_s    (fabric_rst_n_s),
    .core_unused       (),
`endif
    .scan_en           (1'b0),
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
    .port_busy         (port_busy)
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
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .epoch_start       (epoch_start),
    .epoch_frame       (epoch_frame),
    .multiply_busy     (multiply_busy),
    .end_flush         (end_flush)
  );

  msd_ebuf u_ebuf (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (1'b0),
    .sym_valid     (sym_valid),
    .sym_data      (sym_data),
    .epoch_start   (epoch_start),
    .epoch_frame   (epoch_frame),
    .ebuf_free     (ebuf_free),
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

  room_properties u_properties (
    .core_clk           (core_clk),
    .core_rst_n_s       (core_rst_n_s),
    .ready_q            (u_input.ready_q),
    .port_valid         (u_input.port_valid),
    .multiply_buffer    (u_derot.multiply_buffer),
    .multiply_block_end (u_derot.multiply_block_end),
    .sym_valid          (sym_valid),
    .epoch_start        (epoch_start),
    .end_flush          (end_flush),
    .end_armed          (u_ebuf.end_armed),
    .ebuf_free          (ebuf_free),
    .pending            (u_ebuf.pending),
    .write_valid        (u_ebuf.write_valid),
    .fill_word          (u_ebuf.fill_word),
    .issue_word         (u_ebuf.issue_word)
  );

endmodule
