// Input stage

module msd_input (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,

  // Sample port
  // Bits 31:26 are reserved and not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Committed set and status from the register file
  input  logic [11:0] cfg_ring_ratio,
  input  logic [3:0]  cfg_kp,
  input  logic [3:0]  cfg_ki,
  input  logic [15:0] cfg_spacing,
  input  logic [17:0] cfg_radius,
  input  logic [7:0]  cfg_llr_scale,
  input  logic        cfg_commit_seq,
  output logic        core_loaded_seq,
  output logic [3:0]  core_status,
  input  logic [3:0]  status_clear,

  // Active set
  output logic [11:0] active_ring_ratio,
  output logic [3:0]  active_kp,
  output logic [3:0]  active_ki,
  output logic [17:0] active_radius,
  output logic [7:0]  active_llr_scale,

  // Flow control
  input  logic [10:0] ebuf_free,
  input  logic        block_release,

  // Sample to the derotator and the NCO
  output logic        sample_accept,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        sample_buffer,
  output logic        sample_chip,
  output logic [4:0]  sample_chip_index,
  output logic        sample_block_end,
  output logic        sample_frame
);

  typedef enum logic [1:0] {
    MODE_SYNC,
    MODE_DATA,
    MODE_BLOCK,
    MODE_AFTER
  } mode_t;

  // Room kept in the buffer: three samples in the input register and the
  // derotator, one accept on either side of the ready decision, and one cycle
  // of delay in the buffer's free count, rounded up.
  localparam logic [10:0] BUFFER_RESERVE = 11'd8;

  logic        ready_q;
  logic [25:0] port_data;
  logic        port_valid;
  logic        port_pilot;
  logic        port_frame;

  mode_t       mode;
  mode_t       mode_next;
  logic [4:0]  chip;
  logic [4:0]  chip_next;
  logic        synced;
  logic        synced_next;
  logic        frame_pending;
  logic        frame_pending_next;
  logic [16:0] data_count;
  logic [16:0] data_count_next;
  logic [15:0] active_spacing;

  logic        block_start;
  logic        block_chip;
  logic        block_end;
  logic        data_sample;
  logic        short_block;
  logic        extra_pilot;
  logic        flag_misplaced;
  logic        spacing_mismatch;
  logic        frame_load;
  logic        first_after_reset;
  logic        active_load;
  logic        active_clk;

  logic        predicted_end;
  logic        block_wait;
  logic        block_wait_next;
  logic        buffer_room;

  // Accept on the port
  // The reset term drops ready in the first cycle of a core reset, before the
  // ready register itself can react.
  assign s_axis_tready = ready_q & core_rst_n_s;
  assign sample_accept = s_axis_tvalid & s_axis_tready;

  // Register the port
  always_ff @(posedge core_clk) begin
    port_data <= s_axis_tdata[25:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sample_accept;
    end
  end

  assign port_pilot = port_data[24];
  assign port_frame = port_data[25];

  // Sort the registered sample
  assign block_start = port_valid & port_pilot & (mode == MODE_DATA);
  assign block_chip = port_valid & port_pilot & (mode == MODE_BLOCK);
  assign block_end = block_chip & (chip == 5'd30);
  assign data_sample = port_valid & ~port_pilot;
  assign short_block = data_sample & (mode == MODE_BLOCK);
  assign extra_pilot = port_valid & port_pilot & (mode == MODE_AFTER);
  assign frame_load = block_start & port_frame;

  // Mark a frame flag outside a first pilot
  // Pilots of a block in progress at reset are dropped unread.
  assign flag_misplaced = port_valid & port_frame & (~port_pilot | block_chip | extra_pilot);

  // Compare the gap with the spacing in force before this pilot loads a new set
  assign spacing_mismatch = block_start & synced & (data_count != {1'b0, active_spacing});

  // Step the block search
  always_comb begin
    mode_next = mode;
    chip_next = chip;
    synced_next = synced;
    frame_pending_next = frame_pending;
    data_count_next = data_count;

    if (block_start) begin
      mode_next = MODE_BLOCK;
      chip_next = 5'd0;
    end

    if (block_chip) begin
      chip_next = chip + 5'd1;
    end

    if (frame_load) begin
      frame_pending_next = 1'b1;
    end

    if (block_end) begin
      mode_next = MODE_AFTER;
      synced_next = 1'b1;
      frame_pending_next = 1'b0;
      data_count_next = 17'd0;
    end

    if (data_sample) begin
      mode_next = MODE_DATA;
    end

    // Count data samples after a block, saturating above any spacing
    if (data_sample & synced & ~data_count[16]) begin
      data_count_next = data_count + 17'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      mode <= MODE_SYNC;
      chip <= 5'd0;
      synced <= 1'b0;
      frame_pending <= 1'b0;
      data_count <= 17'd0;
    end else begin
      mode <= mode_next;
      chip <= chip_next;
      synced <= synced_next;
      frame_pending <= frame_pending_next;
      data_count <= data_count_next;
    end
  end

  // Tag the sample for the derotator
  assign sample_valid = port_valid;
  assign sample_i = port_data[11:0];
  assign sample_q = port_data[23:12];
  assign sample_buffer = data_sample & synced;
  assign sample_chip = block_start | block_chip;
  assign sample_chip_index = block_start ? 5'd0 : chip + 5'd1;
  assign sample_block_end = block_end;
  assign sample_frame = frame_pending;

  // Update the sticky status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      core_status <= 4'd0;
    end else begin
      core_status[0] <= (core_status[0] & ~status_clear[0]) | flag_misplaced;
      core_status[1] <= (core_status[1] & ~status_clear[1]) | short_block;
      core_status[2] <= (core_status[2] & ~status_clear[2]) | extra_pilot;
      core_status[3] <= (core_status[3] & ~status_clear[3]) | spacing_mismatch;
    end
  end

  // Load the active set
  // The set follows the committed one during a core reset, in the first cycle
  // after it, and at the first pilot of a frame.
  always_ff @(posedge core_clk) begin
    first_after_reset <= ~core_rst_n_s;
  end

  assign active_load = frame_load | first_after_reset | ~core_rst_n_s;

  msd_clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_ring_ratio <= cfg_ring_ratio;
    active_kp <= cfg_kp;
    active_ki <= cfg_ki;
    active_spacing <= cfg_spacing;
    active_radius <= cfg_radius;
    active_llr_scale <= cfg_llr_scale;
    core_loaded_seq <= cfg_commit_seq;
  end

  // Predict the last pilot of a block at the port
  // Ready must fall in the cycle after that pilot is accepted, so the count
  // already includes the sample in the port register.
  assign predicted_end = sample_accept & s_axis_tdata[24] & (mode_next == MODE_BLOCK) & (chip_next == 5'd30);

  // Wait at a block end until the table builder has taken the block
  assign block_wait_next = predicted_end | (block_wait & ~block_release);

  assign buffer_room = ebuf_free >= BUFFER_RESERVE;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      block_wait <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      block_wait <= block_wait_next;
      ready_q <= ~block_wait_next & buffer_room;
    end
  end

endmodule
