// Spume-MSD detector

module spume_msd #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        test_mode,
  input  logic        scan_en,
  // Scan chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Synchronize the resets
  logic core_rst_n_s;
  logic fabric_rst_n_s;

  msd_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_s)
  );

  msd_reset_sync u_fabric_reset (
    .clk        (fabric_clk),
    .rst_n_pin  (fabric_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (fabric_rst_n_s)
  );

  // Register file
  logic [11:0] cfg_ring_ratio;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_spacing;
  logic [17:0] cfg_radius;
  logic [7:0]  cfg_llr_scale;
  logic        cfg_commit_seq;
  logic        core_loaded_seq;
  logic [3:0]  core_status;
  logic [3:0]  status_clear;

  msd_regs #(
    .LANES (LANES)
  ) u_regs (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n_s  (fabric_rst_n_s),
    .core_rst_n_s    (core_rst_n_s),
    .scan_en         (scan_en),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .cfg_ring_ratio  (cfg_ring_ratio),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_spacing     (cfg_spacing),
    .cfg_radius      (cfg_radius),
    .cfg_llr_scale   (cfg_llr_scale),
    .cfg_commit_seq  (cfg_commit_seq),
    .core_loaded_seq (core_loaded_seq),
    .core_status     (core_status),
    .status_clear    (status_clear)
  );

  // Input stage
  logic [11:0] active_ring_ratio;
  logic [3:0]  active_kp;
  logic [3:0]  active_ki;
  logic [17:0] active_radius;
  logic [7:0]  active_llr_scale;
  logic [10:0] ebuf_free;
  logic        block_release;
  logic        sample_accept;
  logic        sample_valid;
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_buffer;
  logic        sample_chip;
  logic [4:0]  sample_chip_index;
  logic        sample_block_end;
  logic        sample_frame;

  msd_input u_input (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .cfg_ring_ratio    (cfg_ring_ratio),
    .cfg_kp            (cfg_kp),
    .cfg_ki            (cfg_ki),
    .cfg_spacing       (cfg_spacing),
    .cfg_radius        (cfg_radius),
    .cfg_llr_scale     (cfg_llr_scale),
    .cfg_commit_seq    (cfg_commit_seq),
    .core_loaded_seq   (core_loaded_seq),
    .core_status       (core_status),
    .status_clear      (status_clear),
    .active_ring_ratio (active_ring_ratio),
    .active_kp         (active_kp),
    .active_ki         (active_ki),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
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
    .sample_frame      (sample_frame)
  );

  // Derotator
  logic [11:0] phasor_cos;
  logic [11:0] phasor_sin;
  logic        chip_valid;
  logic [4:0]  chip_index;
  logic        chip_last;
  logic [11:0] derot_i;
  logic [11:0] derot_q;
  logic        sym_valid;
  logic [23:0] sym_data;
  logic        epoch_start;
  logic        epoch_frame;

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
    .derot_i           (derot_i),
    .derot_q           (derot_q),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .epoch_start       (epoch_start),
    .epoch_frame       (epoch_frame)
  );

  // Phase tracker
  logic        corr_valid;
  logic [17:0] corr1_i;
  logic [17:0] corr1_q;
  logic        loop_valid;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;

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
    .rotation_cos  (rotation_cos),
    .rotation_sin  (rotation_sin)
  );

  // Gain estimator and table builder
  logic [1:0]  table_busy;
  logic        tbl_write;
  logic        tbl_set;
  logic        tbl_co;
  logic [3:0]  tbl_index;
  logic [25:0] tbl_entry;
  logic        tbl_done;
  logic [17:0] tbl_radius;
  logic [7:0]  tbl_llr_scale;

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
    .corr1_i           (corr1_i),
    .corr1_q           (corr1_q),
    .loop_valid        (loop_valid),
    .rotation_cos      (rotation_cos),
    .rotation_sin      (rotation_sin),
    .active_ring_ratio (active_ring_ratio),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
    .block_release     (block_release),
    .table_busy        (table_busy),
    .tbl_write         (tbl_write),
    .tbl_set           (tbl_set),
    .tbl_co            (tbl_co),
    .tbl_index         (tbl_index),
    .tbl_entry         (tbl_entry),
    .tbl_done          (tbl_done),
    .tbl_radius        (tbl_radius),
    .tbl_llr_scale     (tbl_llr_scale)
  );

  // Elastic buffer
  logic        buf_valid;
  logic        buf_ready;
  logic [23:0] buf_sample;
  logic        buf_set;
  logic        buf_frame;

  msd_ebuf u_ebuf (
    .core_clk        (core_clk),
    .core_rst_n_s    (core_rst_n_s),
    .scan_en         (scan_en),
    .sym_valid       (sym_valid),
    .sym_data        (sym_data),
    .epoch_start     (epoch_start),
    .epoch_frame     (epoch_frame),
    .ebuf_free       (ebuf_free),
    .buf_valid       (buf_valid),
    .buf_ready       (buf_ready),
    .buf_sample      (buf_sample),
    .buf_set         (buf_set),
    .buf_frame       (buf_frame)
  );

  // Search
  logic         cand_valid;
  logic         cand_first;
  logic         cand_last;
  logic [7:0]   cand1_pair;
  logic [17:0]  cand1_metric;
  logic [7:0]   cand2_pair;
  logic [17:0]  cand2_metric;
  logic [17:0]  cand_radius;
  logic         cand_frame;
  logic [7:0]   cand_llr_scale;
  logic [7:0]   lstore_free;

  msd_search #(
    .LANES (LANES)
  ) u_search (
    .core_clk        (core_clk),
    .core_rst_n_s    (core_rst_n_s),
    .scan_en         (scan_en),
    .buf_valid       (buf_valid),
    .buf_ready       (buf_ready),
    .buf_sample      (buf_sample),
    .buf_set         (buf_set),
    .buf_frame       (buf_frame),
    .tbl_write       (tbl_write),
    .tbl_set         (tbl_set),
    .tbl_co          (tbl_co),
    .tbl_index       (tbl_index),
    .tbl_entry       (tbl_entry),
    .tbl_done        (tbl_done),
    .tbl_radius      (tbl_radius),
    .tbl_llr_scale   (tbl_llr_scale),
    .table_busy      (table_busy),
    .lstore_free     (lstore_free),
    .cand_valid      (cand_valid),
    .cand_first      (cand_first),
    .cand_last       (cand_last),
    .cand1_pair      (cand1_pair),
    .cand1_metric    (cand1_metric),
    .cand2_pair      (cand2_pair),
    .cand2_metric    (cand2_metric),
    .cand_radius     (cand_radius),
    .cand_frame      (cand_frame),
    .cand_llr_scale  (cand_llr_scale)
  );

  // List insertion
  logic         snap_valid;
  logic         snap_ready;
  logic [127:0] snap_pair;
  logic [287:0] snap_metric;
  logic         snap_frame;
  logic [7:0]   snap_llr_scale;

  msd_insert u_insert (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .cand_valid     (cand_valid),
    .cand_first     (cand_first),
    .cand_last      (cand_last),
    .cand1_pair     (cand1_pair),
    .cand1_metric   (cand1_metric),
    .cand2_pair     (cand2_pair),
    .cand2_metric   (cand2_metric),
    .cand_radius    (cand_radius),
    .cand_frame     (cand_frame),
    .cand_llr_scale (cand_llr_scale),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale)
  );

  // List store
  logic        llr_room;
  logic        list_start;
  logic        list_valid;
  logic        list_first;
  logic        list_last;
  logic [87:0] list_entries;
  logic        list_frame;
  logic [7:0]  list_scale;

  msd_lstore u_lstore (
    .core_clk       (core_clk),
    .core_rst_n_s   (core_rst_n_s),
    .scan_en        (scan_en),
    .snap_valid     (snap_valid),
    .snap_ready     (snap_ready),
    .snap_pair      (snap_pair),
    .snap_metric    (snap_metric),
    .snap_frame     (snap_frame),
    .snap_llr_scale (snap_llr_scale),
    .lstore_free    (lstore_free),
    .llr_room       (llr_room),
    .list_start     (list_start),
    .list_valid     (list_valid),
    .list_first     (list_first),
    .list_last      (list_last),
    .list_entries   (list_entries),
    .list_frame     (list_frame),
    .list_scale     (list_scale)
  );

  // LLR unit
  msd_llr u_llr (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (scan_en),
    .list_start    (list_start),
    .llr_room      (llr_room),
    .list_valid    (list_valid),
    .list_first    (list_first),
    .list_last     (list_last),
    .list_entries  (list_entries),
    .list_frame    (list_frame),
    .list_scale    (list_scale),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
