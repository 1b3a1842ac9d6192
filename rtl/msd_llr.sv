// LLR unit

module msd_llr (
  input  logic         core_clk,
  input  logic         core_rst_n_s,
  input  logic         scan_en,
  input  logic         list_start,
  output logic         llr_room,
  input  logic         list_valid,
  input  logic         list_first,
  input  logic         list_last,
  input  logic [87:0]  list_entries,
  input  logic         list_frame,
  input  logic [7:0]   list_scale,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  import msd_pkg::MSAT;

  // Count the lists in flight
  // A list is read only when one of the four stages after the minimum search can hold it, so nothing before them ever waits.
  logic [2:0] lists_out;
  logic       port_take;

  assign llr_room = lists_out < 3'd4;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      lists_out <= 3'd0;
    end else begin
      lists_out <= lists_out + {2'd0, list_start} - {2'd0, port_take};
    end
  end

  // Split the entries
  logic [3:0]  entry_symbol [4];
  logic [17:0] entry_metric [4];
  logic [3:0]  entry_used;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    assign entry_metric[e] = list_entries[e * 22 +: 18];
    assign entry_symbol[e] = list_entries[e * 22 + 18 +: 4];
    assign entry_used[e] = entry_metric[e] != MSAT;
  end

  // Find the least metrics
  // The list is sorted by metric, so the first entry that matches holds the least one.
  logic [7:0]  found;
  logic [17:0] least [8];
  logic        list_done;
  logic        minimum_frame;
  logic [7:0]  minimum_scale;
  logic        head_clk;

  for (genvar c = 0; c < 8; c++) begin : g_least
    localparam int BIT = c / 2;
    localparam int VALUE = c % 2;

    logic [3:0]  match;
    logic [17:0] pick;
    logic        update;
    logic        least_clk;
    logic [17:0] metric;

    for (genvar e = 0; e < 4; e++) begin : g_match
      assign match[e] = entry_used[e] & (entry_symbol[e][BIT] == VALUE[0]);
    end

    always_comb begin
      pick = entry_metric[3];

      for (int e = 2; e >= 0; e--) begin
        if (match[e]) begin
          pick = entry_metric[e];
        end
      end
    end

    assign update = list_valid & (list_first | ~found[c]);

    msd_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (update),
      .test_enable (scan_en),
      .gated_clk   (least_clk)
    );

    always_ff @(posedge least_clk) begin
      metric <= pick;
    end

    assign least[c] = metric;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n_s) begin
        found[c] <= 1'b0;
      end else if (update) begin
        found[c] <= |match;
      end
    end
  end

  msd_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (list_valid & list_first),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    minimum_frame <= list_frame;
    minimum_scale <= list_scale;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      list_done <= 1'b0;
    end else begin
      list_done <= list_valid & list_last;
    end
  end

  // Move the stages
  logic difference_valid;
  logic product_valid;
  logic result_valid;
  logic port_valid;
  logic result_move;
  logic product_move;
  logic difference_move;

  assign port_take = m_axis_tvalid & m_axis_tready;
  assign result_move = result_valid & (~port_valid | m_axis_tready);
  assign product_move = product_valid & (~result_valid | result_move);
  assign difference_move = difference_valid & (~product_valid | product_move);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      difference_valid <= list_done | (difference_valid & ~difference_move);
      product_valid <= difference_move | (product_valid & ~product_move);
      result_valid <= product_move | (result_valid & ~result_move);
    end
  end

  // Take the differences
  // Clip them at 2016, where any nonzero scale already saturates the LLR, so that the multipliers are 12 bits wide.
  logic signed [11:0] difference [4];
  logic [3:0]         has_zero;
  logic [3:0]         has_one;
  logic               difference_frame;
  logic [7:0]         difference_scale;
  logic               difference_clk;
  logic signed [11:0] clipped [4];

  for (genvar i = 0; i < 4; i++) begin : g_difference
    logic signed [18:0] full_difference;

    assign full_difference = $signed({1'b0, least[2 * i + 1]}) - $signed({1'b0, least[2 * i]});

    always_comb begin
      if (full_difference > 19'sd2016) begin
        clipped[i] = 12'sd2016;
      end else if (full_difference < -19'sd2016) begin
        clipped[i] = -12'sd2016;
      end else begin
        clipped[i] = full_difference[11:0];
      end
    end
  end

  msd_clock_gate u_difference_gate (
    .clk         (core_clk),
    .enable      (list_done),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    for (int i = 0; i < 4; i++) begin
      difference[i] <= clipped[i];
      has_zero[i] <= found[2 * i];
      has_one[i] <= found[2 * i + 1];
    end

    difference_frame <= minimum_frame;
    difference_scale <= minimum_scale;
  end

  // Scale the differences
  logic signed [19:0] product [4];
  logic [3:0]         product_zero;
  logic [3:0]         product_one;
  logic               product_frame;
  logic               product_clk;
  logic signed [20:0] full_product [4];

  for (genvar i = 0; i < 4; i++) begin : g_product
    assign full_product[i] = difference[i] * $signed({1'b0, difference_scale});
  end

  msd_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (difference_move),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int i = 0; i < 4; i++) begin
      product[i] <= full_product[i][19:0];
    end

    product_zero <= has_zero;
    product_one <= has_one;
    product_frame <= difference_frame;
  end

  // Round and saturate
  // Adding 31 instead of 32 below zero rounds ties away from zero with the arithmetic shift.
  logic [5:0]  llr [4];
  logic [25:0] result_word;
  logic        result_clk;

  for (genvar i = 0; i < 4; i++) begin : g_round
    logic signed [20:0] biased;
    logic signed [14:0] rounded;

    assign biased = {product[i][19], product[i]} + (product[i][19] ? 21'sd31 : 21'sd32);
    assign rounded = 15'(biased >>> 6);

    always_comb begin
      if (product_zero[i] & product_one[i]) begin
        if (rounded > 15'sd31) begin
          llr[i] = 6'sd31;
        end else if (rounded < -15'sd31) begin
          llr[i] = -6'sd31;
        end else begin
          llr[i] = rounded[5:0];
        end
      end else if (product_zero[i]) begin
        llr[i] = 6'sd31;
      end else if (product_one[i]) begin
        llr[i] = -6'sd31;
      end else begin
        llr[i] = 6'd0;
      end
    end
  end

  msd_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (product_move),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Mark a list with no entry for either value of bit 0 as empty
  always_ff @(posedge result_clk) begin
    result_word <= {~(product_zero[0] | product_one[0]), product_frame, llr[3], llr[2], llr[1], llr[0]};
  end

  // Hold the word at the port
  // The port register runs on the ungated clock to stay close to the mean clock arrival.
  logic [25:0] port_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      port_valid <= 1'b0;
      port_word <= 26'd0;
    end else if (result_move) begin
      port_valid <= 1'b1;
      port_word <= result_word;
    end else if (m_axis_tready) begin
      port_valid <= 1'b0;
    end
  end

  // Drop the word as soon as the reset takes effect
  assign m_axis_tvalid = port_valid & core_rst_n_s;
  assign m_axis_tdata = {6'd0, port_word};

endmodule
