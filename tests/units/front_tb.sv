// Front-end unit testbench

module front_tb;

  localparam int LATENCY_BUDGET = 11;

  // Clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n_s = 1'b0;
  logic scan_en = 1'b0;

  always #5 core_clk = ~core_clk;

  // Port and unit signals
  logic [31:0] s_axis_tdata = 32'd0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [11:0] cfg_ring_ratio;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [15:0] cfg_spacing;
  logic [17:0] cfg_radius;
  logic [7:0]  cfg_llr_scale;
  logic        cfg_commit_seq = 1'b0;
  logic        core_loaded_seq;
  logic [3:0]  core_status;
  logic [3:0]  status_clear = 4'd0;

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

  logic        corr_valid;
  logic [17:0] corr1_i;
  logic [17:0] corr1_q;
  logic        loop_valid;
  logic [11:0] rotation_cos;
  logic [11:0] rotation_sin;

  logic [1:0]  table_busy;
  logic        tbl_write;
  logic        tbl_set;
  logic        tbl_co;
  logic [3:0]  tbl_index;
  logic [25:0] tbl_entry;
  logic        tbl_done;
  logic [17:0] tbl_radius;
  logic [7:0]  tbl_llr_scale;

  // Units under test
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

  // Unit vectors
  localparam int MAX_ENTRIES = 1 << 17;
  localparam int MAX_SAMPLES = 1 << 16;
  localparam int MAX_BLOCKS = 1 << 12;

  logic [63:0] entries [MAX_ENTRIES];

  logic [31:0] sample_word [MAX_SAMPLES];
  logic [1:0]  sample_use [MAX_SAMPLES];
  logic [23:0] sample_derot [MAX_SAMPLES];
  logic [23:0] sample_theta [MAX_SAMPLES];
  logic [23:0] data_expected [MAX_SAMPLES];
  logic [23:0] pilot_expected [MAX_SAMPLES];

  int          block_sample [MAX_BLOCKS];
  logic [47:0] block_c1 [MAX_BLOCKS];
  logic [47:0] block_c2 [MAX_BLOCKS];
  logic [55:0] block_loop [MAX_BLOCKS];
  logic [55:0] block_next [MAX_BLOCKS];
  logic [55:0] block_gains [MAX_BLOCKS];
  logic [55:0] block_rotated [MAX_BLOCKS];
  logic [55:0] block_set [MAX_BLOCKS];
  logic [51:0] block_table [MAX_BLOCKS][16];
  logic        block_frame [MAX_BLOCKS];

  int sample_total = 0;
  int block_total = 0;
  int data_total = 0;
  int pilot_total = 0;
  bit explicit_config = 1'b0;

  string vectors;
  int    seed;
  int    errors = 0;
  int    checks = 0;
  longint cycle = 0;

  int accept_count = 0;
  int derot_count = 0;
  int data_count = 0;
  int pilot_count = 0;
  int epoch_count = 0;
  int corr_count = 0;
  int error_count = 0;
  int loop_count = 0;
  int write_count = 0;
  int done_count = 0;
  int reset_count = 0;
  int status_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("front_tb: FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [23:0] widen(input logic [17:0] value);
    return 24'($signed(value));
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Sort the vectors into samples and blocks
  task automatic load_vectors();
    logic [7:0] tag;
    logic       previous_pilot;
    logic       frame_pending;
    int         own_index;

    previous_pilot = 1'b0;
    frame_pending = 1'b0;
    for (int n = 0; n < MAX_ENTRIES; n++) begin
      tag = entries[n][63:56];
      if (tag == 8'hFF || ^entries[n] === 1'bx) begin
        break;
      end
      case (tag)
        8'h11: begin
          sample_word[sample_total] = entries[n][31:0];
          sample_use[sample_total] = entries[n][49:48];
          if (entries[n][49:48] == 2'd1 && entries[n][24] && entries[n][25] && !previous_pilot) begin
            frame_pending = 1'b1;
          end
          previous_pilot = entries[n][24];
        end
        8'h12: begin
          sample_derot[sample_total] = entries[n][23:0];
          sample_theta[sample_total] = entries[n][47:24];
          if (sample_use[sample_total] == 2'd2) begin
            data_expected[data_total] = entries[n][23:0];
            data_total++;
          end
          if (sample_use[sample_total] == 2'd1) begin
            pilot_expected[pilot_total] = entries[n][23:0];
            pilot_total++;
          end
          sample_total++;
        end
        8'h21: begin
          block_sample[block_total] = sample_total - 1;
          block_c1[block_total] = entries[n][47:0];
          block_frame[block_total] = frame_pending;
          frame_pending = 1'b0;
          own_index = 0;
        end
        8'h22: block_c2[block_total] = entries[n][47:0];
        8'h23: block_loop[block_total] = entries[n][55:0];
        8'h24: block_next[block_total] = entries[n][55:0];
        8'h25: block_gains[block_total] = entries[n][55:0];
        8'h26: block_rotated[block_total] = entries[n][55:0];
        8'h27: block_set[block_total] = entries[n][55:0];
        8'h28: begin
          block_table[block_total][entries[n][55:52]] = entries[n][51:0];
          own_index++;
          if (own_index == 16) begin
            block_total++;
          end
        end
        8'h31: explicit_config = 1'b1;
        8'h33: begin
          previous_pilot = 1'b0;
          frame_pending = 1'b0;
        end
        default: ;
      endcase
    end
  endtask

  // Configuration seen by the core
  // With explicit commits in the vectors the set follows them. Otherwise each
  // frame start and each reset takes the set that the next block reports.
  task automatic commit_block_set(input int first_sample);
    for (int b = 0; b < block_total; b++) begin
      if (block_sample[b] >= first_sample) begin
        cfg_kp = block_loop[b][43:40];
        cfg_ki = block_loop[b][47:44];
        cfg_ring_ratio = block_set[b][37:26];
        cfg_llr_scale = block_set[b][25:18];
        cfg_radius = block_set[b][17:0];
        cfg_commit_seq = ~cfg_commit_seq;
        break;
      end
    end
  endtask

  initial begin
    cfg_ring_ratio = 12'd1437;
    cfg_kp = 4'd2;
    cfg_ki = 4'd14;
    cfg_spacing = 16'd256;
    cfg_radius = 18'd262143;
    cfg_llr_scale = 8'd4;
  end

  // Elastic buffer stand-in
  // It starts nearly full, drains slowly and stops draining for 200 of every
  // 600 cycles, so that the ready hold for a full buffer is exercised.
  int   free_slots;
  logic half_word;
  logic drain_paused;

  assign drain_paused = (cycle % 600) >= 400;

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      free_slots = 24;
      half_word = 1'b0;
    end else begin
      if (sym_valid) begin
        free_slots--;
        half_word = ~half_word;
      end
      if (epoch_start && half_word) begin
        free_slots--;
        half_word = 1'b0;
      end
      if (free_slots < 0) begin
        fail("elastic buffer overflow");
      end
      if (free_slots < 1024 && !drain_paused && $urandom_range(2) == 0) begin
        free_slots++;
      end
    end
    ebuf_free <= 11'(free_slots < 0 ? 0 : free_slots);
  end

  // Search stand-in for the table sets
  // A set is taken at its done pulse and given back some time after the
  // other set is done, when the search would move on to the next epoch.
  int release_delay [2];

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      table_busy <= 2'b00;
      release_delay[0] = -1;
      release_delay[1] = -1;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (release_delay[s] == 0) begin
          table_busy[s] <= 1'b0;
        end
        if (release_delay[s] >= 0) begin
          release_delay[s]--;
        end
      end
      if (tbl_done) begin
        table_busy[tbl_set] <= 1'b1;
        release_delay[~tbl_set] = $urandom_range(120);
      end
    end
  end

  // Check the NCO phase at each accept and every derotated sample
  logic [1:0] derot_pipe = 2'b00;

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      derot_pipe <= 2'b00;
    end else begin
      if (sample_accept) begin
        if (u_track.theta !== sample_theta[accept_count]) begin
          fail($sformatf("sample %0d accepted at phase %06x, expected %06x", accept_count, u_track.theta,
                         sample_theta[accept_count]));
        end
        accept_count++;
      end
      derot_pipe <= {derot_pipe[0], sample_valid};
      if (derot_pipe[1]) begin
        if ({derot_q, derot_i} !== sample_derot[derot_count]) begin
          fail($sformatf("sample %0d derotated to %06x, expected %06x", derot_count, {derot_q, derot_i},
                         sample_derot[derot_count]));
        end
        derot_count++;
      end
      if (sym_valid) begin
        if (sym_data !== data_expected[data_count]) begin
          fail($sformatf("data sample %0d is %06x, expected %06x", data_count, sym_data, data_expected[data_count]));
        end
        data_count++;
      end
      if (chip_valid) begin
        if ({derot_q, derot_i} !== pilot_expected[pilot_count]) begin
          fail($sformatf("pilot %0d is %06x, expected %06x", pilot_count, {derot_q, derot_i}, pilot_expected[pilot_count]));
        end
        pilot_count++;
      end
    end
  end

  // Check that no control output is unknown once a reset has been applied
  always @(posedge core_clk) begin
    if (reset_count > 0 && ^{s_axis_tready, sym_valid, epoch_start, epoch_frame, chip_valid, corr_valid, loop_valid,
                             block_release, tbl_write, tbl_done, tbl_set, core_status, core_loaded_seq} === 1'bx) begin
      fail("control output unknown after reset");
    end
  end

  // Check the block results
  logic loop_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      loop_seen <= 1'b0;
    end else begin
      loop_seen <= loop_valid;
      if (epoch_start) begin
        if (epoch_frame !== block_frame[epoch_count]) begin
          fail($sformatf("block %0d frame flag %0d", epoch_count, epoch_frame));
        end
        epoch_count++;
      end
      if (corr_valid) begin
        if ({widen(corr1_q), widen(corr1_i)} !== block_c1[corr_count]
            || {widen(u_gain.corr2_q), widen(u_gain.corr2_i)} !== block_c2[corr_count]) begin
          fail($sformatf("block %0d correlations %05x %05x %05x %05x", corr_count, corr1_i, corr1_q, u_gain.corr2_i,
                         u_gain.corr2_q));
        end
        corr_count++;
      end
      if (u_track.error_valid) begin
        if (u_track.phase_error !== block_loop[error_count][15:0]) begin
          fail($sformatf("block %0d phase error %04x, expected %04x", error_count, u_track.phase_error,
                         block_loop[error_count][15:0]));
        end
        error_count++;
      end
      if (loop_valid) begin
        if (u_track.step !== block_loop[loop_count][39:16] || u_track.frequency !== block_next[loop_count][23:0]
            || {active_ki, active_kp} !== block_loop[loop_count][47:40]) begin
          fail($sformatf("block %0d step %06x frequency %06x gains %02x, expected %06x %06x %02x", loop_count, u_track.step,
                         u_track.frequency, {active_ki, active_kp}, block_loop[loop_count][39:16],
                         block_next[loop_count][23:0], block_loop[loop_count][47:40]));
        end
      end
      if (loop_seen) begin
        if (u_track.theta !== block_next[loop_count][47:24]) begin
          fail($sformatf("block %0d NCO phase %06x after the update, expected %06x", loop_count, u_track.theta,
                         block_next[loop_count][47:24]));
        end
        loop_count++;
      end
      if (tbl_write) begin
        if (table_busy[tbl_set]) begin
          fail($sformatf("table write to set %0d while the search uses it", tbl_set));
        end
        if (write_count != {27'd0, tbl_co, tbl_index}) begin
          fail($sformatf("table write %0d out of order", write_count));
        end
        if (tbl_entry !== (tbl_co ? block_table[done_count][tbl_index][51:26] : block_table[done_count][tbl_index][25:0])) begin
          fail($sformatf("block %0d entry %0d is %07x", done_count, write_count, tbl_entry));
        end
        write_count++;
      end
      if (tbl_done) begin
        if (write_count != 32) begin
          fail($sformatf("block %0d done after %0d writes", done_count, write_count));
        end
        if ({u_gain.co_q, u_gain.co_i, u_gain.own_q, u_gain.own_i} !== block_gains[done_count][51:0]
            || {u_gain.rotated_co_q, u_gain.rotated_co_i, u_gain.rotated_own_q, u_gain.rotated_own_i}
               !== block_rotated[done_count][51:0]) begin
          fail($sformatf("block %0d gains before or after the rotation", done_count));
        end
        if ({tbl_llr_scale, tbl_radius} !== block_set[done_count][25:0]) begin
          fail($sformatf("block %0d radius %0d scale %0d", done_count, tbl_radius, tbl_llr_scale));
        end
        if (u_gain.inner !== 12'((32'(block_set[done_count][37:26]) * 1448 + 2048) >> 12)) begin
          fail($sformatf("block %0d inner ring %0d", done_count, u_gain.inner));
        end
        write_count = 0;
        done_count++;
      end
    end
  end

  // Measure the phase latency
  // Edges are numbered by the cycle count before them. The edge that accepts
  // the last pilot counts as the first of the path, and the edge that loads
  // the coefficient register from the updated NCO as the last.
  longint accept_edge = -1;
  longint update_edge = -1;
  longint next_accept_edge = -1;
  int     latency_worst = 0;
  int     latency_best = 1000;
  int     latency_blocks = 0;
  int     stall_best = 1000;

  always @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      accept_edge = -1;
      update_edge = -1;
    end else begin
      if (sample_valid && sample_block_end) begin
        accept_edge = cycle - 1;
        next_accept_edge = -1;
      end
      if (loop_valid) begin
        update_edge = cycle;
        if (int'(update_edge + 1 - accept_edge + 1) > latency_worst) begin
          latency_worst = int'(update_edge + 1 - accept_edge + 1);
        end
        if (int'(update_edge + 1 - accept_edge + 1) < latency_best) begin
          latency_best = int'(update_edge + 1 - accept_edge + 1);
        end
        latency_blocks++;
      end
      if (sample_accept && accept_edge >= 0 && cycle > accept_edge + 1 && next_accept_edge < 0) begin
        next_accept_edge = cycle;
        if (update_edge < accept_edge || cycle <= update_edge) begin
          fail("sample accepted between the last pilot and the NCO update");
        end
        if (int'(cycle - accept_edge) < stall_best) begin
          stall_best = int'(cycle - accept_edge);
        end
      end
    end
  end

  // Drive the stream
  task automatic send(input logic [31:0] word);
    s_axis_tdata = word;
    s_axis_tvalid = 1'b1;
    #1;
    forever begin
      if (s_axis_tready) begin
        @(negedge core_clk);
        break;
      end
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata = $urandom();
  endtask

  task automatic check_status(input logic [3:0] expected);
    repeat (6) @(negedge core_clk);
    if (core_status !== expected) begin
      fail($sformatf("status %x at check %0d, expected %x", core_status, status_count, expected));
    end
    status_count++;
    status_clear = 4'hF;
    repeat (2) @(negedge core_clk);
    status_clear = 4'h0;
  endtask

  task automatic core_reset(input int next_sample);
    repeat (80) @(negedge core_clk);
    core_rst_n_s = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0) begin
      fail("ready high in the first cycle of a reset");
    end
    if (!explicit_config) begin
      commit_block_set(next_sample);
    end
    repeat (8) @(negedge core_clk);
    if (s_axis_tready !== 1'b0) begin
      fail("ready high in reset");
    end
    core_rst_n_s = 1'b1;
    #1;
    if (s_axis_tready !== 1'b1) begin
      fail("ready low in the first cycle after a reset");
    end
    reset_count++;
  endtask

  initial begin
    logic [7:0] tag;
    logic       previous_pilot;
    int         sent;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/units/front.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vectors, entries);
    load_vectors();
    $display("front_tb: %s, seed %0d: %0d samples, %0d data, %0d pilots, %0d blocks, %s configuration", vectors, seed,
             sample_total, data_total, pilot_total, block_total, explicit_config ? "committed" : "derived");

    core_reset(0);
    sent = 0;
    previous_pilot = 1'b0;
    for (int n = 0; n < MAX_ENTRIES; n++) begin
      tag = entries[n][63:56];
      if (tag == 8'hFF) begin
        break;
      end
      case (tag)
        8'h11: begin
          if (!explicit_config && entries[n][49:48] == 2'd1 && entries[n][24] && entries[n][25] && !previous_pilot) begin
            repeat (3) @(negedge core_clk);
            commit_block_set(sent);
            repeat (3) @(negedge core_clk);
          end
          previous_pilot = entries[n][24];
          if ($urandom_range(7) == 0) begin
            repeat ($urandom_range(4)) @(negedge core_clk);
          end
          send(entries[n][31:0]);
          sent++;
          if (sent % 500 == 0) begin
            $display("front_tb: %0d samples sent, cycle %0d, %0d tables built", sent, cycle, done_count);
          end
        end
        8'h31: begin
          repeat (3) @(negedge core_clk);
          cfg_ki = entries[n][45:42];
          cfg_kp = entries[n][41:38];
          cfg_ring_ratio = entries[n][37:26];
          cfg_llr_scale = entries[n][25:18];
          cfg_radius = entries[n][17:0];
        end
        8'h32: begin
          cfg_spacing = entries[n][15:0];
          cfg_commit_seq = ~cfg_commit_seq;
          repeat (3) @(negedge core_clk);
        end
        8'h33: begin
          core_reset(sent);
          previous_pilot = 1'b0;
          $display("front_tb: core reset at cycle %0d", cycle);
        end
        8'h35: begin
          check_status(entries[n][3:0]);
        end
        default: ;
      endcase
    end

    // Drain and check the totals
    repeat (200) @(negedge core_clk);
    if (explicit_config && core_loaded_seq !== cfg_commit_seq) begin
      fail("last commit not loaded");
    end
    if (derot_count != sample_total || data_count != data_total || pilot_count != pilot_total || done_count != block_total
        || loop_count != block_total) begin
      fail($sformatf("counts: %0d samples, %0d data, %0d pilots, %0d loop updates, %0d tables", derot_count, data_count,
                     pilot_count, loop_count, done_count));
    end
    $display("front_tb: latency from the last pilot to the coefficient register: %0d to %0d cycles over %0d blocks (budget %0d)",
             latency_best, latency_worst, latency_blocks, LATENCY_BUDGET);
    $display("front_tb: shortest gap from the last pilot's accept to the next accept: %0d cycles", stall_best);
    if (latency_worst > LATENCY_BUDGET || latency_blocks == 0) begin
      fail("latency over budget");
    end
    $display("front_tb: %0d samples, %0d data, %0d pilots, %0d blocks, %0d status values checked", derot_count, data_count,
             pilot_count, done_count, status_count);
    if (errors == 0) begin
      $display("front_tb: PASS");
    end else begin
      $display("front_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
