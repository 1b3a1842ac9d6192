// Reset pair

module reset_pair_check (
  input logic        core_reset_next,
  input logic        fabric_reset_next,
  input logic [31:0] tdata_next,
  input logic        tvalid_next,
  input logic [10:0] ebuf_free_next,
  input logic        block_release_next,
  input logic        end_armed_next,
  input logic [7:0]  awaddr_next,
  input logic        awvalid_next,
  input logic [31:0] wdata_next,
  input logic [3:0]  wstrb_next,
  input logic        wvalid_next,
  input logic        bready_next,
  input logic [7:0]  araddr_next,
  input logic        arvalid_next,
  input logic        rready_next
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Divide the core clock for the register file
  // The divider is a core_clk register, so every fabric_clk edge rises in the step of a core_clk edge.
  logic fabric_clk = 1'b0;

  always_ff @(posedge core_clk) begin
    fabric_clk <= !fabric_clk;
  end

  // Drive each input from a register of its own clock
  logic        core_rst_n_s;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [10:0] ebuf_free;
  logic        block_release;
  logic        end_armed;

  always_ff @(posedge core_clk) begin
    core_rst_n_s <= core_reset_next;
    s_axis_tdata <= tdata_next;
    s_axis_tvalid <= tvalid_next;
    ebuf_free <= ebuf_free_next;
    block_release <= block_release_next;
    end_armed <= end_armed_next;
  end

  logic        fabric_rst_n_s;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_rready;

  always_ff @(posedge fabric_clk) begin
    fabric_rst_n_s <= fabric_reset_next;
    s_axil_awaddr <= awaddr_next;
    s_axil_awvalid <= awvalid_next;
    s_axil_wdata <= wdata_next;
    s_axil_wstrb <= wstrb_next;
    s_axil_wvalid <= wvalid_next;
    s_axil_bready <= bready_next;
    s_axil_araddr <= araddr_next;
    s_axil_arvalid <= arvalid_next;
    s_axil_rready <= rready_next;
  end

  // Register file and input stage as the top level joins them, with scan shift off
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_arready;
  logic        s_axis_tready;
  logic [11:0] cfg_ring_ratio;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_spacing;
  logic [17:0] cfg_radius;
  logic [7:0]  cfg_llr_scale;
  logic        cfg_commit_seq;
  logic        core_loaded_seq;
  logic        core_unused;
  logic [3:0]  core_status;
  logic [3:0]  status_clear;
  logic [11:0] active_ring_ratio;
  logic [3:0]  active_kp;
  logic [3:0]  active_ki;
  logic [17:0] active_radius;
  logic [7:0]  active_llr_scale;

  msd_regs u_regs (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n_s  (fabric_rst_n_s),
    .core_rst_n_s    (core_rst_n_s),
    .scan_en         (1'b0),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (),
    .s_axil_bvalid   (),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (),
    .s_axil_rready   (s_axil_rready),
    .cfg_ring_ratio  (cfg_ring_ratio),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_spacing     (cfg_spacing),
    .cfg_radius      (cfg_radius),
    .cfg_llr_scale   (cfg_llr_scale),
    .cfg_commit_seq  (cfg_commit_seq),
    .core_loaded_seq (core_loaded_seq),
    .core_unused     (core_unused),
    .core_status     (core_status),
    .status_clear    (status_clear),
    .stream_end      (),
    .end_armed       (end_armed)
  );

  msd_input u_input (
    .core_clk          (core_clk),
    .core_rst_n_s      (core_rst_n_s),
    .fabric_rst_n_s    (fabric_rst_n_s),
    .scan_en           (1'b0),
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
    .core_unused       (core_unused),
    .core_status       (core_status),
    .status_clear      (status_clear),
    .active_ring_ratio (active_ring_ratio),
    .active_kp         (active_kp),
    .active_ki         (active_ki),
    .active_radius     (active_radius),
    .active_llr_scale  (active_llr_scale),
    .ebuf_free         (ebuf_free),
    .block_release     (block_release),
    .sample_accept     (),
    .sample_valid      (),
    .sample_i          (),
    .sample_q          (),
    .sample_buffer     (),
    .sample_chip       (),
    .sample_chip_index (),
    .sample_block_end  (),
    .sample_frame      (),
    .port_busy         ()
  );

  // Name the sets as ring ratio, kp, ki, pilot spacing, R0 and LLR scale
  // The defaults are those of the register map.
  localparam logic [61:0] DEFAULTS = {12'd1437, 4'd2, 4'd14, 16'd256, 18'd262143, 8'd4};

  logic [61:0] active_set;
  logic [61:0] committed_set;
  logic        commit_pending;

  assign active_set = {active_ring_ratio, active_kp, active_ki, u_input.active_spacing, active_radius,
                       active_llr_scale};
  assign committed_set = {cfg_ring_ratio, cfg_kp, cfg_ki, cfg_spacing, cfg_radius, cfg_llr_scale};
  assign commit_pending = cfg_commit_seq != core_loaded_seq;

  // Assume the minimum length of each reset
  // Four fabric_clk cycles at a pin can be sampled as one cycle fewer: seven core_clk cycles of the
  // core reset and three fabric_clk cycles of the fabric reset.
  logic [2:0] core_low = 3'd0;
  logic [1:0] fabric_low = 2'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n_s) begin
      core_low <= 3'd0;
    end else if (core_low != 3'd7) begin
      core_low <= core_low + 3'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n_s) begin
      fabric_low <= 2'd0;
    end else if (fabric_low != 2'd3) begin
      fabric_low <= fabric_low + 2'd1;
    end
  end

  always_comb begin
    if (core_low != 3'd0 && core_low != 3'd7) begin
      assume (!core_rst_n_s);
    end
    if (fabric_low != 2'd0 && fabric_low != 2'd3) begin
      assume (!fabric_rst_n_s);
    end
  end

  // Assume that every AXI4-Lite valid holds with its payload until the handshake
  // A master may drop a transfer while the fabric reset is in effect.
  logic        write_address_waiting = 1'b0;
  logic        write_data_waiting = 1'b0;
  logic        read_address_waiting = 1'b0;
  logic [7:0]  write_address_before;
  logic [31:0] write_data_before;
  logic [3:0]  write_strobe_before;
  logic [7:0]  read_address_before;

  always_ff @(posedge fabric_clk) begin
    write_address_waiting <= fabric_rst_n_s && s_axil_awvalid && !s_axil_awready;
    write_data_waiting <= fabric_rst_n_s && s_axil_wvalid && !s_axil_wready;
    read_address_waiting <= fabric_rst_n_s && s_axil_arvalid && !s_axil_arready;
    write_address_before <= s_axil_awaddr;
    write_data_before <= s_axil_wdata;
    write_strobe_before <= s_axil_wstrb;
    read_address_before <= s_axil_araddr;
  end

  always_comb begin
    if (fabric_rst_n_s && write_address_waiting) begin
      assume (s_axil_awvalid && s_axil_awaddr == write_address_before);
    end
    if (fabric_rst_n_s && write_data_waiting) begin
      assume (s_axil_wvalid && s_axil_wdata == write_data_before && s_axil_wstrb == write_strobe_before);
    end
    if (fabric_rst_n_s && read_address_waiting) begin
      assume (s_axil_arvalid && s_axil_araddr == read_address_before);
    end
  end

  // Follow the sample port
  // A pilot taken right after a data sample is the first pilot of a block, and with F set it
  // starts a frame.
  logic sample_taken;
  logic data_taken;
  logic frame_taken;
  logic after_data = 1'b0;

  assign sample_taken = s_axis_tvalid && s_axis_tready;
  assign data_taken = sample_taken && !s_axis_tdata[24];
  assign frame_taken = sample_taken && s_axis_tdata[24] && s_axis_tdata[25] && after_data;

  // Follow the wait for the first data sample after a core reset
  logic core_was_reset = 1'b0;
  logic core_fresh = 1'b0;
  logic core_fresh_before = 1'b0;
  logic frame_load = 1'b0;

  always_ff @(posedge core_clk) begin
    core_was_reset <= core_was_reset || !core_rst_n_s;
    core_fresh <= !core_rst_n_s || (core_fresh && !data_taken);
    core_fresh_before <= core_fresh;
    after_data <= core_rst_n_s && (sample_taken ? !s_axis_tdata[24] : after_data);
    frame_load <= frame_taken;
  end

  // Find the edge on which a fabric reset takes effect
  logic fabric_reset_before = 1'b1;
  logic fabric_starts;

  assign fabric_starts = !fabric_rst_n_s && !fabric_reset_before;

  always_ff @(posedge core_clk) begin
    fabric_reset_before <= !fabric_rst_n_s;
  end

  // Pair the resets
  // A core reset pairs with every fabric reset before or during it. A fabric reset pairs with the
  // core reset before it if no data sample has been taken since, up to the edge on which the
  // fabric reset takes effect.
  logic paired;
  logic paired_kept = 1'b0;

  assign paired = !core_rst_n_s || (fabric_starts ? core_fresh : paired_kept);

  always_ff @(posedge core_clk) begin
    paired_kept <= paired;
  end

  // Follow the commits since the last fabric reset
  logic commit_taken;
  logic registers_fresh = 1'b0;

  assign commit_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready
                        && s_axil_awaddr[7:2] == 6'h01 && s_axil_wstrb[0] && s_axil_wdata[0];

  always_ff @(posedge fabric_clk) begin
    registers_fresh <= !fabric_rst_n_s || (registers_fresh && !commit_taken);
  end

  // Open the unchanged case at a fabric reset after the core's first data sample
  // If the first data sample is taken on the edge on which the reset takes effect, the core takes the
  // defaults once.
  logic        alone = 1'b0;
  logic [61:0] held_set;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s || frame_load) begin
      alone <= 1'b0;
    end else if (fabric_starts && core_was_reset && !core_fresh) begin
      alone <= 1'b1;
      held_set <= core_fresh_before ? DEFAULTS : active_set;
    end
  end

  // Keep the sets of the cycle before each edge
  logic        started = 1'b0;
  logic [61:0] set_before;
  logic [61:0] committed_before;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
    set_before <= active_set;
    committed_before <= committed_set;
  end

  // Name the input stage's modes, which cannot be reached by hierarchy
  localparam logic [1:0] MODE_SYNC = 2'd0;
  localparam logic [1:0] MODE_DATA = 2'd1;

  // Follow the register file and the core reset, for the invariants
  logic data_in_port;
  logic registers_in_reset = 1'b0;
  logic registers_paired = 1'b0;
  logic core_reset_before = 1'b0;

  assign data_in_port = u_input.port_valid && !u_input.port_pilot;

  always_ff @(posedge core_clk) begin
    core_reset_before <= !core_rst_n_s;
  end

  always_ff @(posedge fabric_clk) begin
    registers_in_reset <= !fabric_rst_n_s;
    registers_paired <= paired;
  end

`ifdef PAIR
  // Check the defaults after both resets, until the next commit
  always_comb begin
    if (core_rst_n_s && fabric_rst_n_s && paired && registers_fresh) begin
      assert (active_set == DEFAULTS);
      assert (!commit_pending);
    end
  end
`endif

`ifdef ALONE
  // Check the set kept through a fabric reset alone, and the pending bit after it
  always_comb begin
    if (alone) begin
      assert (active_set == held_set);
    end
    if (alone && fabric_rst_n_s) begin
      assert (commit_pending);
    end
  end
`endif

`ifdef WHOLE
  // Check that every load takes one whole set, the defaults while the fabric reset is in effect
  always_comb begin
    if (started) begin
      assert (active_set == set_before || active_set == (fabric_reset_before ? DEFAULTS : committed_before));
    end
  end
`endif

`ifdef REACH
  // Reach the tightest cases, so that the assumptions leave them open
  // A late pair takes its first data sample on the edge after the fabric reset takes effect, and a
  // tight overlap is a fabric reset that takes effect one edge before the core reset ends.
  logic       late_pair = 1'b0;
  logic       tight_overlap = 1'b0;
  logic       first_sample_on_reset = 1'b0;
  logic [1:0] fabric_age = 2'd0;

  always_ff @(posedge core_clk) begin
    if (fabric_rst_n_s) begin
      fabric_age <= 2'd0;
    end else if (fabric_age != 2'd3) begin
      fabric_age <= fabric_age + 2'd1;
    end
    if (fabric_starts) begin
      late_pair <= core_rst_n_s && core_fresh && data_taken && active_set != DEFAULTS;
      first_sample_on_reset <= core_rst_n_s && core_fresh_before && !core_fresh && active_set != DEFAULTS;
    end
    if (core_rst_n_s && core_reset_before) begin
      tight_overlap <= fabric_age == 2'd1 && set_before != DEFAULTS;
    end
  end

  always_comb begin
    cover (late_pair && core_rst_n_s && fabric_rst_n_s && paired && registers_fresh);
    cover (tight_overlap && core_rst_n_s && fabric_rst_n_s && paired && registers_fresh);
    cover (alone && fabric_rst_n_s && held_set != DEFAULTS && !first_sample_on_reset);
    cover (alone && fabric_rst_n_s && first_sample_on_reset);
    cover (started && fabric_starts && active_set != set_before && active_set == committed_before
           && committed_before != DEFAULTS);
    cover (started && fabric_reset_before && active_set != set_before && active_set == DEFAULTS
           && committed_before != DEFAULTS);
  end
`endif

`ifndef BOUNDED
  // Strengthen the induction
  // The bounded tasks leave these out, so that a broken copy fails on the properties themselves.
  always_comb begin
    if (core_fresh) begin
      assert (core_was_reset);
    end
    if (core_rst_n_s && core_was_reset) begin
      assert (core_fresh == (u_input.mode == MODE_SYNC && !data_in_port));
      assert (after_data == (u_input.port_valid ? !u_input.port_pilot : u_input.mode == MODE_DATA));
    end
    if (registers_fresh) begin
      assert (committed_set == DEFAULTS);
    end
    if (!fabric_rst_n_s && fabric_reset_before && paired_kept) begin
      assert (active_set == DEFAULTS);
    end
    if (registers_in_reset && registers_paired) begin
      assert (u_regs.core_reset_seen);
    end
    if (!fabric_rst_n_s && registers_in_reset && registers_paired && core_rst_n_s && !core_reset_before) begin
      assert (!commit_pending);
    end
    if (alone) begin
      assert (core_was_reset);
      assert (u_input.mode != MODE_SYNC);
    end
    if (alone && registers_in_reset) begin
      assert (!u_regs.core_reset_seen);
      assert (commit_pending);
    end
  end
`endif

endmodule
