// Search pre-stage

module msd_prestage (
  input  logic              core_clk,
  input  logic              core_rst_n_s,
  input  logic              scan_en,

  // Symbol intake
  output logic              accept,
  input  logic              start,
  input  logic [23:0]       start_sample,
  input  logic              start_set,
  input  logic              start_frame,

  // Tables of the sets that the stages read
  output logic              co_set,
  input  logic [15:0][25:0] co_entries,
  output logic [3:0]        own_set,
  input  logic [15:0][25:0] own_entries,
  output logic              limit_set,
  input  logic [12:0]       limit,

  // Ordered nodes to the issue controller
  output logic              result_valid,
  input  logic              result_take,
  output logic [15:0][3:0]  result_rank,
  output logic [15:0][3:0]  result_slice,
  output logic [4:0]        result_count,
  output logic [23:0]       result_sample,
  output logic              result_set,
  output logic              result_frame,

  output logic [1:0]        set_in_use
);

  localparam logic [12:0] DISTANCE_MAX = 13'h1FFF;

  // Two co-beam symbols a cycle, so a symbol takes eight cycles
  localparam int WIDTH = 2;
  localparam int GROUPS = 16 / WIDTH;
  localparam int KEPT = 16 - WIDTH;
  localparam int PAIRS = WIDTH * (WIDTH - 1) / 2;

  logic              advance;
  logic              stall;

  logic              symbol_valid;
  logic [2:0]        symbol_group;
  logic [23:0]       symbol_sample;
  logic              symbol_set;
  logic              symbol_frame;
  logic              symbol_clock;

  logic [23:0]       held_sample;
  logic              held_set;
  logic              held_frame;
  logic              held_clock;

  logic              residual_valid;
  logic [2:0]        residual_group;
  logic              residual_set;
  logic [3:0]        own_select;
  logic [1:0][WIDTH-1:0][13:0] residual_i;
  logic [1:0][WIDTH-1:0][13:0] residual_q;
  logic              residual_clock;

  logic              pair_valid;
  logic [2:0]        pair_group;
  logic              pair_set;
  logic [WIDTH-1:0][7:0][12:0] pair_distance;
  logic [WIDTH-1:0][7:0]   pair_index;
  logic              pair_clock;

  logic              node_valid;
  logic [2:0]        node_group;
  logic              node_set;
  logic [WIDTH-1:0][1:0][12:0] node_half_distance;
  logic [WIDTH-1:0][1:0][3:0]  node_half_slice;
  logic [WIDTH-1:0][12:0]  node_distance;
  logic [WIDTH-1:0][3:0]   node_slice;
  logic              node_clock;

  logic              rank_valid;
  logic [2:0]        rank_group;
  logic              rank_set;
  logic [1:0]        rank_below;
  logic [KEPT-1:0][WIDTH-1:0] rank_first;
  logic [PAIRS-1:0]  rank_within;
  logic [WIDTH-1:0][3:0] rank_slice;
  logic              rank_clock;

  logic [23:0]       sorted_sample;
  logic              sorted_set;
  logic              sorted_frame;
  logic              sorted_clock;

  logic              sort_write;
  logic              sort_full;
  wire  [KEPT-1:0][12:0] sort_distance;
  logic [15:0][3:0]  sort_rank;
  wire  [15:0][3:0]  sort_slice;
  logic [4:0]        sort_count;
  logic [GROUPS-2:0]  sort_kept_clock;
  logic [GROUPS-1:0]  sort_group_clock;
  logic              sort_rank_clock;

  // Freeze the stages while a finished symbol waits and the next would overwrite it
  assign stall = sort_full & ~result_take & rank_valid;
  assign advance = ~stall;

  // Take a symbol
  assign accept = ~symbol_valid | ((symbol_group == 3'(GROUPS - 1)) & advance);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      symbol_valid <= 1'b0;
      symbol_group <= 3'd0;
    end else if (start) begin
      symbol_valid <= 1'b1;
      symbol_group <= 3'd0;
    end else if (advance & symbol_valid) begin
      symbol_valid <= (symbol_group != 3'(GROUPS - 1));
      symbol_group <= symbol_group + 3'd1;
    end
  end

  msd_clock_gate u_symbol_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (symbol_clock)
  );

  always_ff @(posedge symbol_clock) begin
    symbol_sample <= start_sample;
    symbol_set <= start_set;
    symbol_frame <= start_frame;
  end

  // Keep the sample once the last group has left
  msd_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (advance & symbol_valid & (symbol_group == 3'(GROUPS - 1))),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_sample <= symbol_sample;
    held_set <= symbol_set;
    held_frame <= symbol_frame;
  end

  // Form two co-beam residuals a cycle
  assign co_set = symbol_set;

  msd_clock_gate u_residual_gate (
    .clk         (core_clk),
    .enable      (advance & symbol_valid),
    .test_enable (scan_en),
    .gated_clk   (residual_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      residual_valid <= 1'b0;
    end else if (advance) begin
      residual_valid <= symbol_valid;
    end
  end

  // Keep a copy of each residual for each half of the own points, which
  // halves the fanout of every register bit.
  always_ff @(posedge residual_clock) begin
    residual_group <= symbol_group;
    residual_set <= symbol_set;
    own_select <= {4{symbol_set}};
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < WIDTH; j++) begin
        residual_i[h][j] <= 14'(signed'(symbol_sample[11:0])) - 14'(signed'(co_entries[{symbol_group, 1'(j)}][12:0]));
        residual_q[h][j] <= 14'(signed'(symbol_sample[23:12])) - 14'(signed'(co_entries[{symbol_group, 1'(j)}][25:13]));
      end
    end
  end

  // Read the own table with four copies of the set select
  // Each copy drives the multiplexers of four own entries, because a single
  // register would drive 416 of them.
  assign own_set = own_select;

  // Measure the sixteen own points and keep the nearer of each pair
  // Distances saturate at 8191, because a node at 5793 or more has a bound
  // above MSAT and is never issued, so neither its order nor its slice matters.
  logic [WIDTH-1:0][15:0][12:0] distance;
  logic [WIDTH-1:0][15:0][13:0] raw_distance;
  logic [WIDTH-1:0][15:0]       capped;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      for (int a = 0; a < 16; a++) begin
        logic signed [14:0] delta_i;
        logic signed [14:0] delta_q;
        logic               outside;
        logic [12:0]        flip_i;
        logic [12:0]        flip_q;
        logic [13:0]        sum;
        delta_i = 15'(signed'(residual_i[a / 8][j])) - 15'(signed'(own_entries[a][12:0]));
        delta_q = 15'(signed'(residual_q[a / 8][j])) - 15'(signed'(own_entries[a][25:13]));

        // Saturate a difference beyond 8191 on its own, so that the sum needs only 14 bits
        outside = (delta_i < -15'sd8191) | (delta_i > 15'sd8191)
                | (delta_q < -15'sd8191) | (delta_q > 15'sd8191);
        flip_i = delta_i[12:0] ^ {13{delta_i[14]}};
        flip_q = delta_q[12:0] ^ {13{delta_q[14]}};
        sum = 14'(flip_i) + 14'(flip_q) + 14'(delta_i[14]) + 14'(delta_q[14]);
        distance[j][a] = (outside | sum[13]) ? DISTANCE_MAX : sum[12:0];
        raw_distance[j][a] = sum | {14{outside}};
        capped[j][a] = outside | sum[13] | (&sum[12:0]);
      end
    end
  end

  msd_clock_gate u_pair_gate (
    .clk         (core_clk),
    .enable      (advance & residual_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      pair_valid <= 1'b0;
    end else if (advance) begin
      pair_valid <= residual_valid;
    end
  end

  // Keep the lower own index on a tie
  // The test compares the sums before saturation, so that it does not wait
  // for it. A sum that saturates to 8191 never goes first.
  always_ff @(posedge pair_clock) begin
    pair_group <= residual_group;
    pair_set <= residual_set;
    for (int j = 0; j < WIDTH; j++) begin
      for (int p = 0; p < 8; p++) begin
        if ((raw_distance[j][2 * p + 1] < raw_distance[j][2 * p]) & ~capped[j][2 * p + 1]) begin
          pair_distance[j][p] <= distance[j][2 * p + 1];
          pair_index[j][p] <= 1'b1;
        end else begin
          pair_distance[j][p] <= distance[j][2 * p];
          pair_index[j][p] <= 1'b0;
        end
      end
    end
  end

  // Reduce the pairs to the nearest of each half
  msd_clock_gate u_node_gate (
    .clk         (core_clk),
    .enable      (advance & pair_valid),
    .test_enable (scan_en),
    .gated_clk   (node_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      node_valid <= 1'b0;
    end else if (advance) begin
      node_valid <= pair_valid;
    end
  end

  always_ff @(posedge node_clock) begin
    node_group <= pair_group;
    node_set <= pair_set;
    for (int j = 0; j < WIDTH; j++) begin
      logic [7:0][12:0] level_distance;
      logic [7:0][3:0]  level_slice;
      for (int p = 0; p < 8; p++) begin
        level_distance[p] = pair_distance[j][p];
        level_slice[p] = {3'(p), pair_index[j][p]};
      end
      for (int width = 4; width >= 2; width = width / 2) begin
        for (int p = 0; p < width; p++) begin
          if (level_distance[2 * p + 1] < level_distance[2 * p]) begin
            level_distance[p] = level_distance[2 * p + 1];
            level_slice[p] = level_slice[2 * p + 1];
          end else begin
            level_distance[p] = level_distance[2 * p];
            level_slice[p] = level_slice[2 * p];
          end
        end
      end
      node_half_distance[j] <= level_distance[1:0];
      node_half_slice[j] <= level_slice[1:0];
    end
  end

  // Take the nearer half, the lower on a tie
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      if (node_half_distance[j][1] < node_half_distance[j][0]) begin
        node_distance[j] = node_half_distance[j][1];
        node_slice[j] = node_half_slice[j][1];
      end else begin
        node_distance[j] = node_half_distance[j][0];
        node_slice[j] = node_half_slice[j][0];
      end
    end
  end

  // Test the lower bounds against R0 by the set's distance limit
  assign limit_set = node_set;

  logic [WIDTH-1:0] below;
  logic [1:0]       below_count;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      below[j] = node_distance[j] < limit;
    end
    below_count = 2'(below[0]) + 2'(below[1]);
  end

  // Compare the new group with the earlier groups and within itself
  // An earlier node goes first on equal distance, so it compares with <=.
  logic [KEPT-1:0]             earlier;
  logic [KEPT-1:0][WIDTH-1:0]  earlier_first;
  logic [PAIRS-1:0]            within_first;

  always_comb begin
    for (int s = 0; s < KEPT; s++) begin
      earlier[s] = (s / WIDTH) < int'(node_group);
      for (int j = 0; j < WIDTH; j++) begin
        earlier_first[s][j] = earlier[s] & (sort_distance[s] <= node_distance[j]);
      end
    end

    // Pair (k, j) with k < j sits at bit j * (j - 1) / 2 + k
    for (int j = 1; j < WIDTH; j++) begin
      for (int k = 0; k < j; k++) begin
        within_first[j * (j - 1) / 2 + k] = node_distance[k] <= node_distance[j];
      end
    end
  end

  // Register the comparisons
  msd_clock_gate u_rank_gate (
    .clk         (core_clk),
    .enable      (advance & node_valid),
    .test_enable (scan_en),
    .gated_clk   (rank_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      rank_valid <= 1'b0;
    end else if (advance) begin
      rank_valid <= node_valid;
    end
  end

  always_ff @(posedge rank_clock) begin
    rank_group <= node_group;
    rank_set <= node_set;
    rank_below <= below_count;
    rank_first <= earlier_first;
    rank_within <= within_first;
    rank_slice <= node_slice;
  end

  // Keep the distances of the first seven groups for the groups after them
  // They are written as the group is compared, so that the next group sees them.
  for (genvar g = 0; g < GROUPS - 1; g++) begin : g_sort_kept
    logic [WIDTH-1:0][12:0] kept;

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (advance & node_valid & (node_group == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (sort_kept_clock[g])
    );

    always_ff @(posedge sort_kept_clock[g]) begin
      kept <= node_distance;
    end

    assign sort_distance[WIDTH * g +: WIDTH] = kept;
  end

  // Hold the sample for the issue controller once the last group is compared
  msd_clock_gate u_sorted_gate (
    .clk         (core_clk),
    .enable      (advance & node_valid & (node_group == 3'(GROUPS - 1))),
    .test_enable (scan_en),
    .gated_clk   (sorted_clock)
  );

  always_ff @(posedge sorted_clock) begin
    sorted_sample <= held_sample;
    sorted_set <= held_set;
    sorted_frame <= held_frame;
  end

  // Sum the comparisons into ranks
  logic [KEPT-1:0]            ranked;
  logic [WIDTH-1:0][3:0]      new_rank;
  logic [KEPT-1:0][1:0]       rank_step;

  always_comb begin
    for (int s = 0; s < KEPT; s++) begin
      ranked[s] = (s / WIDTH) < int'(rank_group);
    end

    for (int j = 0; j < WIDTH; j++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int s = 0; s < KEPT; s++) begin
        count = count + 4'(rank_first[s][j]);
      end
      for (int k = 0; k < WIDTH; k++) begin
        if (k < j) begin
          count = count + 4'(rank_within[j * (j - 1) / 2 + k]);
        end else if (k > j) begin
          count = count + 4'(!rank_within[k * (k - 1) / 2 + j]);
        end
      end
      new_rank[j] = count;
    end

    for (int s = 0; s < KEPT; s++) begin
      rank_step[s] = 2'(!rank_first[s][0]) + 2'(!rank_first[s][1]);
    end
  end

  // Write the group into the sort registers
  assign sort_write = advance & rank_valid;

  for (genvar g = 0; g < GROUPS; g++) begin : g_sort_group
    logic [WIDTH-1:0][3:0] slice;

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (sort_write & (rank_group == 3'(g))),
      .test_enable (scan_en),
      .gated_clk   (sort_group_clock[g])
    );

    always_ff @(posedge sort_group_clock[g]) begin
      slice <= rank_slice;
    end

    assign sort_slice[WIDTH * g +: WIDTH] = slice;
  end

  msd_clock_gate u_sort_gate (
    .clk         (core_clk),
    .enable      (sort_write),
    .test_enable (scan_en),
    .gated_clk   (sort_rank_clock)
  );

  always_ff @(posedge sort_rank_clock) begin
    for (int s = 0; s < 16; s++) begin
      if ((s / WIDTH) == int'(rank_group)) begin
        sort_rank[s] <= new_rank[s % WIDTH];
      end else if (s < KEPT && ranked[s]) begin
        sort_rank[s] <= sort_rank[s] + 4'(rank_step[s]);
      end
    end
  end

  // Count the nodes below R0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      sort_count <= 5'd0;
      sort_full <= 1'b0;
    end else begin
      if (sort_write) begin
        sort_count <= ((rank_group == 3'd0) ? 5'd0 : sort_count) + 5'(rank_below);
      end
      if (sort_write & (rank_group == 3'(GROUPS - 1))) begin
        sort_full <= 1'b1;
      end else if (result_take) begin
        sort_full <= 1'b0;
      end
    end
  end

  // Hand the ordered symbol over
  assign result_valid = sort_full;
  assign result_rank = sort_rank;
  assign result_slice = sort_slice;
  assign result_count = sort_count;
  assign result_sample = sorted_sample;
  assign result_set = sorted_set;
  assign result_frame = sorted_frame;

  // Report the table sets still read here
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_in_use[s] = (symbol_valid & (symbol_set == 1'(s)))
                    | (residual_valid & (residual_set == 1'(s)))
                    | (pair_valid & (pair_set == 1'(s)))
                    | (node_valid & (node_set == 1'(s)))
                    | (rank_valid & (rank_set == 1'(s)))
                    | (sort_full & (sorted_set == 1'(s)));
    end
  end

endmodule
