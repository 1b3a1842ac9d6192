// Sphere search

module msd_search #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n_s,
  input  logic        scan_en,

  // Symbols from the elastic buffer
  input  logic        buf_valid,
  output logic        buf_ready,
  input  logic [23:0] buf_sample,
  input  logic        buf_set,
  input  logic        buf_frame,

  // Table builder
  input  logic        tbl_write,
  input  logic        tbl_set,
  input  logic        tbl_co,
  input  logic [3:0]  tbl_index,
  input  logic [25:0] tbl_entry,
  input  logic        tbl_done,
  input  logic [17:0] tbl_radius,
  input  logic [7:0]  tbl_llr_scale,
  output logic [1:0]  table_busy,

  // List store room
  input  logic [7:0]  lstore_free,

  // Best two of each cycle to the list insertion
  output logic        cand_valid,
  output logic        cand_first,
  output logic        cand_last,
  output logic [7:0]  cand1_pair,
  output logic [17:0] cand1_metric,
  output logic [7:0]  cand2_pair,
  output logic [17:0] cand2_metric,
  output logic [17:0] cand_radius,
  output logic        cand_frame,
  output logic [7:0]  cand_llr_scale
);

  localparam int CAP = 48 / LANES;

  // A symbol lasts at least the pre-stage's period
  localparam int PERIOD = 8;
  localparam logic [17:0] MSAT = 18'h3FFFF;

  // Neighbour lists, nearest first
  localparam logic [3:0] NEIGHBOUR [16][8] = '{
    '{4'd0,  4'd4,  4'd8,  4'd12, 4'd5,  4'd10, 4'd13, 4'd14},
    '{4'd1,  4'd5,  4'd9,  4'd13, 4'd4,  4'd11, 4'd12, 4'd15},
    '{4'd2,  4'd6,  4'd10, 4'd14, 4'd7,  4'd8,  4'd12, 4'd15},
    '{4'd3,  4'd7,  4'd11, 4'd15, 4'd6,  4'd9,  4'd13, 4'd14},
    '{4'd4,  4'd5,  4'd0,  4'd12, 4'd13, 4'd1,  4'd8,  4'd14},
    '{4'd5,  4'd4,  4'd1,  4'd13, 4'd12, 4'd0,  4'd9,  4'd15},
    '{4'd6,  4'd7,  4'd2,  4'd14, 4'd15, 4'd3,  4'd10, 4'd12},
    '{4'd7,  4'd6,  4'd3,  4'd15, 4'd14, 4'd2,  4'd11, 4'd13},
    '{4'd8,  4'd10, 4'd0,  4'd12, 4'd14, 4'd2,  4'd4,  4'd13},
    '{4'd9,  4'd11, 4'd1,  4'd13, 4'd15, 4'd3,  4'd5,  4'd12},
    '{4'd10, 4'd8,  4'd2,  4'd14, 4'd12, 4'd0,  4'd6,  4'd15},
    '{4'd11, 4'd9,  4'd3,  4'd15, 4'd13, 4'd1,  4'd7,  4'd14},
    '{4'd12, 4'd13, 4'd14, 4'd0,  4'd15, 4'd4,  4'd8,  4'd5},
    '{4'd13, 4'd12, 4'd15, 4'd1,  4'd14, 4'd5,  4'd9,  4'd4},
    '{4'd14, 4'd12, 4'd15, 4'd2,  4'd13, 4'd6,  4'd10, 4'd7},
    '{4'd15, 4'd13, 4'd14, 4'd3,  4'd12, 4'd7,  4'd11, 4'd6}
  };

  wire  [1:0][15:0][25:0] own_table;
  wire  [1:0][15:0][25:0] co_table;
  wire  [1:0][17:0]       set_radius;
  wire  [1:0][7:0]        set_llr_scale;
  wire  [1:0][12:0]       set_limit;
  logic [1:0]             set_valid;
  logic                   limit_done;
  logic                   limit_done_set;
  logic [12:0]            limit_value;

  logic [1:0]        set_used;
  logic              current_set;
  logic [1:0]        set_in_use;
  logic [1:0]        prestage_in_use;

  logic [3:0]        lists_in_flight;
  logic              list_done;
  logic              room;
  logic              start;
  logic              prestage_accept;

  logic              prestage_co_set;
  logic [3:0]        prestage_own_set;
  logic [15:0][25:0] prestage_own_entries;
  logic              prestage_limit_set;
  logic              result_valid;
  logic              result_take;
  logic [15:0][3:0]  result_rank;
  logic [15:0][3:0]  result_slice;
  logic [4:0]        result_count;
  logic [23:0]       result_sample;
  logic              result_set;
  logic              result_frame;

  logic              issue_valid;
  logic [3:0]        issue_cycle;
  logic [3:0]        issue_count;
  logic [3:0]        issue_final;
  logic [15:0][3:0]  issue_rank;
  logic [15:0][3:0]  issue_slice;
  logic [23:0]       issue_sample;
  logic              issue_set;
  logic              issue_frame;
  logic              issue_clock;
  logic              issue_end;
  logic              issue_node;
  logic [3:0]        result_capped;

  logic [15:0]       issue_match;
  logic [3:0]        order_co_index;
  logic [3:0]        order_slice;
  logic [25:0]       order_co_entry;

  logic              dispatch_valid;
  logic              dispatch_first;
  logic              dispatch_last;
  logic              dispatch_issued;
  logic              dispatch_set;
  logic              dispatch_frame;
  logic [3:0]        dispatch_co_index;
  logic [3:0]        dispatch_slice;
  logic [13:0]       dispatch_residual_i;
  logic [13:0]       dispatch_residual_q;
  logic [LANES-1:0][25:0] dispatch_own_entry;

  logic              error_valid;
  logic              error_first;
  logic              error_last;
  logic              error_issued;
  logic              error_set;
  logic              error_frame;
  logic [3:0]        error_co_index;
  logic [3:0]        error_slice;

  logic              sum_valid;
  logic              sum_first;
  logic              sum_last;
  logic              sum_issued;
  logic              sum_set;
  logic              sum_frame;
  logic [3:0]        sum_co_index;
  logic [3:0]        sum_slice;

  logic              metric_valid;
  logic              metric_first;
  logic              metric_last;
  logic              metric_issued;
  logic              metric_set;
  logic              metric_frame;
  logic [3:0]        metric_co_index;
  logic [3:0]        metric_slice;

  logic [LANES-1:0][18:0] lane_sum;
  logic [LANES-1:0]       lane_full;
  logic [LANES*(LANES-1)/2-1:0] lane_ahead;
  logic [LANES-1:0][17:0] lane_metric;
  logic [LANES-1:0][7:0]  lane_pair;

  logic [7:0]        best_pair;
  logic [17:0]       best_metric;
  logic [7:0]        second_pair;
  logic [17:0]       second_metric;

  // Table sets
  // Every entry has its own gate, so that a write needs no hold multiplexer.
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic       radius_clock;
    logic [17:0] radius;
    logic [7:0]  llr_scale;

    for (genvar k = 0; k < 16; k++) begin : g_entry
      logic        own_clock;
      logic        co_clock;
      logic [25:0] own_value;
      logic [25:0] co_value;

      msd_clock_gate u_own_gate (
        .clk         (core_clk),
        .enable      (tbl_write & (tbl_set == 1'(s)) & ~tbl_co & (tbl_index == 4'(k))),
        .test_enable (scan_en),
        .gated_clk   (own_clock)
      );

      msd_clock_gate u_co_gate (
        .clk         (core_clk),
        .enable      (tbl_write & (tbl_set == 1'(s)) & tbl_co & (tbl_index == 4'(k))),
        .test_enable (scan_en),
        .gated_clk   (co_clock)
      );

      always_ff @(posedge own_clock) begin
        own_value <= tbl_entry;
      end

      always_ff @(posedge co_clock) begin
        co_value <= tbl_entry;
      end

      assign own_table[s][k] = own_value;
      assign co_table[s][k] = co_value;
    end

    msd_clock_gate u_radius_gate (
      .clk         (core_clk),
      .enable      (tbl_done & (tbl_set == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (radius_clock)
    );

    always_ff @(posedge radius_clock) begin
      radius <= tbl_radius;
      llr_scale <= tbl_llr_scale;
    end

    assign set_radius[s] = radius;
    assign set_llr_scale[s] = llr_scale;

    logic        limit_clock;
    logic [12:0] limit;

    msd_clock_gate u_limit_gate (
      .clk         (core_clk),
      .enable      (limit_done & (limit_done_set == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      limit <= limit_value;
    end

    assign set_limit[s] = limit;
  end

  // Derive each set's distance limit from its R0
  // The set is usable once the limit is in, 14 cycles after its last write.
  msd_search_limit u_limit (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .load         (tbl_done),
    .load_set     (tbl_set),
    .radius       (tbl_radius),
    .done         (limit_done),
    .done_set     (limit_done_set),
    .limit        (limit_value)
  );

  // Track which sets are valid and still read
  // A set is released once a symbol of the next epoch has been taken and no
  // stage up to the best-two selector holds a symbol of the set.
  assign set_in_use[0] = prestage_in_use[0]
                       | (issue_valid & ~issue_set)
                       | (dispatch_valid & ~dispatch_set)
                       | (error_valid & ~error_set)
                       | (sum_valid & ~sum_set)
                       | (metric_valid & ~metric_set);
  assign set_in_use[1] = prestage_in_use[1]
                       | (issue_valid & issue_set)
                       | (dispatch_valid & dispatch_set)
                       | (error_valid & error_set)
                       | (sum_valid & sum_set)
                       | (metric_valid & metric_set);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      table_busy <= 2'b00;
      set_valid <= 2'b00;
      set_used <= 2'b00;
      current_set <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tbl_done & (tbl_set == 1'(s))) begin
          table_busy[s] <= 1'b1;
          set_valid[s] <= 1'b0;
          set_used[s] <= 1'b0;
        end else begin
          if (table_busy[s] & set_used[s] & (current_set != 1'(s)) & ~set_in_use[s]) begin
            table_busy[s] <= 1'b0;
            set_valid[s] <= 1'b0;
          end else if (limit_done & (limit_done_set == 1'(s))) begin
            set_valid[s] <= 1'b1;
          end
          if (start & (buf_set == 1'(s))) begin
            set_used[s] <= 1'b1;
          end
        end
      end
      if (start) begin
        current_set <= buf_set;
      end
    end
  end

  // Start a symbol
  // Ready is high while nothing is offered, so that an unknown set on an
  // idle buffer cannot make it unknown.
  assign room = 8'(lists_in_flight) < lstore_free;
  assign buf_ready = prestage_accept & room & (~buf_valid | set_valid[buf_set]);
  assign start = buf_valid & buf_ready;

  // Count the lists between start and snapshot
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      lists_in_flight <= 4'd0;
      list_done <= 1'b0;
    end else begin
      lists_in_flight <= lists_in_flight + 4'(start) - 4'(list_done);
      list_done <= cand_valid & cand_last;
    end
  end

  // Pre-stage
  msd_prestage u_prestage (
    .core_clk      (core_clk),
    .core_rst_n_s  (core_rst_n_s),
    .scan_en       (scan_en),
    .accept        (prestage_accept),
    .start         (start),
    .start_sample  (buf_sample),
    .start_set     (buf_set),
    .start_frame   (buf_frame),
    .co_set        (prestage_co_set),
    .co_entries    (co_table[prestage_co_set]),
    .own_set       (prestage_own_set),
    .own_entries   (prestage_own_entries),
    .limit_set     (prestage_limit_set),
    .limit         (set_limit[prestage_limit_set]),
    .result_valid  (result_valid),
    .result_take   (result_take),
    .result_rank   (result_rank),
    .result_slice  (result_slice),
    .result_count  (result_count),
    .result_sample (result_sample),
    .result_set    (result_set),
    .result_frame  (result_frame),
    .set_in_use    (prestage_in_use)
  );

  // Select the pre-stage's own table, four entries for each copy of the select
  for (genvar a = 0; a < 16; a++) begin : g_prestage_own
    assign prestage_own_entries[a] = own_table[prestage_own_set[a / 4]][a];
  end

  // Load the next symbol when the current one ends
  assign issue_end = issue_valid & (issue_cycle == issue_final);
  assign result_take = result_valid & (~issue_valid | issue_end);
  assign result_capped = (result_count > 5'(CAP)) ? 4'(CAP) : result_count[3:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      issue_valid <= 1'b0;
      issue_cycle <= 4'd0;
      issue_count <= 4'd0;
      issue_final <= 4'd0;
    end else if (result_take) begin
      issue_valid <= 1'b1;
      issue_cycle <= 4'd0;
      issue_count <= result_capped;
      issue_final <= (result_capped > 4'(PERIOD)) ? result_capped - 4'd1 : 4'(PERIOD - 1);
    end else if (issue_end) begin
      issue_valid <= 1'b0;
    end else if (issue_valid) begin
      issue_cycle <= issue_cycle + 4'd1;
    end
  end

  msd_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (result_take),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_rank <= result_rank;
    issue_slice <= result_slice;
    issue_sample <= result_sample;
    issue_set <= result_set;
    issue_frame <= result_frame;
  end

  // Mark the node of each issue cycle a cycle ahead
  // Bit b is set where rank b equals the issue cycle. It is only read while a
  // symbol issues, so it needs no enable.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (result_take) begin
        issue_match[b] <= result_rank[b] == 4'd0;
      end else begin
        issue_match[b] <= issue_rank[b] == issue_cycle + 4'd1;
      end
    end
  end

  // Pick the co-beam node of this cycle
  assign issue_node = issue_valid & (issue_cycle < issue_count);

  always_comb begin
    order_co_index = 4'd0;
    order_slice = 4'd0;
    order_co_entry = 26'd0;
    for (int b = 0; b < 16; b++) begin
      order_co_index = order_co_index | ({4{issue_match[b]}} & 4'(b));
      order_slice = order_slice | ({4{issue_match[b]}} & issue_slice[b]);
      order_co_entry = order_co_entry | ({26{issue_match[b]}} & co_table[issue_set][b]);
    end
  end

  // Broadcast the residual and each lane's own index
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      dispatch_valid <= 1'b0;
      dispatch_first <= 1'b0;
      dispatch_last <= 1'b0;
      dispatch_issued <= 1'b0;
      dispatch_set <= 1'b0;
      dispatch_frame <= 1'b0;
    end else begin
      dispatch_valid <= issue_valid;
      dispatch_first <= issue_valid & (issue_cycle == 4'd0);
      dispatch_last <= issue_end;
      dispatch_issued <= issue_node;
      dispatch_set <= issue_set;
      dispatch_frame <= issue_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    dispatch_co_index <= order_co_index;
    dispatch_slice <= order_slice;
    dispatch_residual_i <= 14'(signed'(issue_sample[11:0])) - 14'(signed'(order_co_entry[12:0]));
    dispatch_residual_q <= 14'(signed'(issue_sample[23:12])) - 14'(signed'(order_co_entry[25:13]));
  end

  // Read each lane's own point beside the table
  // The entry is registered here, so that the lane's first stage starts from
  // the selected entry instead of the table multiplexer.
  always_ff @(posedge core_clk) begin
    for (int j = 0; j < LANES; j++) begin
      dispatch_own_entry[j] <= own_table[issue_set][NEIGHBOUR[order_slice][j]];
    end
  end

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    msd_lane u_lane (
      .core_clk   (core_clk),
      .residual_i (dispatch_residual_i),
      .residual_q (dispatch_residual_q),
      .own_entry  (dispatch_own_entry[j]),
      .sum        (lane_sum[j]),
      .metric     (lane_metric[j])
    );
  end

  // Carry the node alongside the lanes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      error_valid <= 1'b0;
      error_first <= 1'b0;
      error_last <= 1'b0;
      error_issued <= 1'b0;
      error_set <= 1'b0;
      error_frame <= 1'b0;
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
      sum_issued <= 1'b0;
      sum_set <= 1'b0;
      sum_frame <= 1'b0;
      metric_valid <= 1'b0;
      metric_first <= 1'b0;
      metric_last <= 1'b0;
      metric_issued <= 1'b0;
      metric_set <= 1'b0;
      metric_frame <= 1'b0;
    end else begin
      error_valid <= dispatch_valid;
      error_first <= dispatch_first;
      error_last <= dispatch_last;
      error_issued <= dispatch_issued;
      error_set <= dispatch_set;
      error_frame <= dispatch_frame;
      sum_valid <= error_valid;
      sum_first <= error_first;
      sum_last <= error_last;
      sum_issued <= error_issued;
      sum_set <= error_set;
      sum_frame <= error_frame;
      metric_valid <= sum_valid;
      metric_first <= sum_first;
      metric_last <= sum_last;
      metric_issued <= sum_issued;
      metric_set <= sum_set;
      metric_frame <= sum_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    error_co_index <= dispatch_co_index;
    error_slice <= dispatch_slice;
    sum_co_index <= error_co_index;
    sum_slice <= error_slice;
    metric_co_index <= sum_co_index;
    metric_slice <= sum_slice;
  end

  // Order the lanes a cycle ahead from their sums, the lower lane first on a tie
  // A sum with bit 18 set or bits 17:0 all ones becomes MSAT, so it is taken
  // as MSAT here. Pair (k, j) with k < j sits at bit j * (j - 1) / 2 + k and
  // is set where lane k goes first.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_full[j] = lane_sum[j][18] | (&lane_sum[j][17:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int j = 1; j < LANES; j++) begin
      for (int k = 0; k < j; k++) begin
        lane_ahead[j * (j - 1) / 2 + k] <= (lane_sum[k] <= lane_sum[j]) | lane_full[j];
      end
    end
  end

  // Select the best two
  always_comb begin
    logic [LANES-1:0][LANES-1:0] beaten;
    logic [LANES-1:0][2:0]       losses;

    for (int j = 0; j < LANES; j++) begin
      lane_pair[j] = {NEIGHBOUR[metric_slice][j], metric_co_index};
    end

    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if (k < j) begin
          beaten[j][k] = lane_ahead[j * (j - 1) / 2 + k];
        end else if (k > j) begin
          beaten[j][k] = !lane_ahead[k * (k - 1) / 2 + j];
        end else begin
          beaten[j][k] = 1'b0;
        end
      end
    end

    best_pair = 8'd0;
    best_metric = 18'd0;
    second_pair = 8'd0;
    second_metric = 18'd0;
    for (int j = 0; j < LANES; j++) begin
      losses[j] = 3'd0;
      for (int k = 0; k < LANES; k++) begin
        losses[j] = losses[j] + 3'(beaten[j][k]);
      end
      best_pair = best_pair | ({8{losses[j] == 3'd0}} & lane_pair[j]);
      best_metric = best_metric | ({18{losses[j] == 3'd0}} & lane_metric[j]);
      second_pair = second_pair | ({8{losses[j] == 3'd1}} & lane_pair[j]);
      second_metric = second_metric | ({18{losses[j] == 3'd1}} & lane_metric[j]);
    end
  end

  // Register the candidates
  // Cycles past the issued nodes carry MSAT, so that every symbol sends
  // max(4, issued) result cycles and its snapshots stay four cycles apart.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= metric_valid;
      cand_first <= metric_valid & metric_first;
      cand_last <= metric_valid & metric_last;
    end
  end

  always_ff @(posedge core_clk) begin
    cand1_pair <= metric_issued ? best_pair : 8'd0;
    cand1_metric <= metric_issued ? best_metric : MSAT;
    cand2_pair <= metric_issued ? second_pair : 8'd0;
    cand2_metric <= metric_issued ? second_metric : MSAT;
    cand_radius <= set_radius[metric_set];
    cand_frame <= metric_frame;
    cand_llr_scale <= set_llr_scale[metric_set];
  end

endmodule
