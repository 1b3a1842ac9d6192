// Elastic buffer proof top

module buffer_check (
  input logic        core_rst_n_s,
  input logic        sym_valid,
  input logic [23:0] sym_data,
  input logic        epoch_start,
  input logic        epoch_frame,
  input logic        buf_ready,
  input logic        stream_end,
  input logic        port_busy,
  input logic        multiply_busy
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Hold scan shift off
  // A high scan_en opens every clock gate, and the RTL has no scan path here, so gated registers would load in idle cycles.
  msd_ebuf u_ebuf (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (1'b0),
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
    .end_flush     ()
  );

  bind msd_ebuf pad_flag_properties u_properties (.*);

endmodule
