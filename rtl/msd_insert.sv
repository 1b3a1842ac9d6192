// List insertion

module msd_insert (
  input  logic         core_clk,
  input  logic         core_rst_n_s,
  input  logic         scan_en,

  // Best two from the search
  input  logic         cand_valid,
  input  logic         cand_first,
  input  logic         cand_last,
  input  logic [7:0]   cand1_pair,
  input  logic [17:0]  cand1_metric,
  input  logic [7:0]   cand2_pair,
  input  logic [17:0]  cand2_metric,
  input  logic [17:0]  cand_radius,
  input  logic         cand_frame,
  input  logic [7:0]   cand_llr_scale,

  // Finished list to the list store
  output logic         snap_valid,
  input  logic         snap_ready,
  output logic [127:0] snap_pair,
  output logic [287:0] snap_metric,
  output logic         snap_frame,
  output logic [7:0]   snap_llr_scale
);

  logic [17:0] entry_metric [16];
  logic [7:0]  entry_pair [16];

  logic        clear;
  logic [15:0] below_1;
  logic [15:0] below_2;
  logic        accept_1;
  logic        accept_2;
  logic [15:0] shift_1;
  logic [15:0] shift_2;

  logic [17:0] old_metric [16];
  logic [7:0]  old_pair [16];
  logic [17:0] next_metric [16];
  logic [7:0]  next_pair [16];

  logic        snap_clock;
  logic        snap_load;

  // Compare both candidates with every entry
  // The first result cycle of a symbol reads the list as empty, so the
  // radius is R0 and every entry lies above the candidates.
  assign clear = cand_valid & cand_first;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      below_1[k] = cand_first | (cand1_metric < entry_metric[k]);
      below_2[k] = cand_first | (cand2_metric < entry_metric[k]);
      old_metric[k] = entry_metric[k] | {18{clear}};
      old_pair[k] = entry_pair[k] & ~{8{clear}};
    end
  end

  // Accept below min(R0, entry 15)
  assign accept_1 = cand_valid & (cand1_metric < cand_radius) & below_1[15];
  assign accept_2 = cand_valid & (cand2_metric < cand_radius) & below_2[15];
  assign shift_1 = {16{accept_1}} & below_1;
  assign shift_2 = {16{accept_2}} & below_2;

  // Merge: an old entry moves down by one for c1 and by one more for c2
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic take_old;
      logic take_1;
      logic take_old_1;
      logic take_2;
      logic take_old_2;
      take_old = ~shift_1[k];
      take_1 = shift_1[k] & ((k == 0) || !shift_1[(k + 15) % 16]);
      take_old_1 = (k >= 1) && shift_1[(k + 15) % 16] && !shift_2[(k + 15) % 16];
      take_2 = (k >= 1) && shift_2[(k + 15) % 16] && ((k == 1) || !shift_2[(k + 14) % 16]);
      take_old_2 = (k >= 2) && shift_2[(k + 14) % 16];
      next_metric[k] = ({18{take_old}} & old_metric[k])
                     | ({18{take_1}} & cand1_metric)
                     | ({18{take_old_1}} & old_metric[(k + 15) % 16])
                     | ({18{take_2}} & cand2_metric)
                     | ({18{take_old_2}} & old_metric[(k + 14) % 16]);
      next_pair[k] = ({8{take_old}} & old_pair[k])
                   | ({8{take_1}} & cand1_pair)
                   | ({8{take_old_1}} & old_pair[(k + 15) % 16])
                   | ({8{take_2}} & cand2_pair)
                   | ({8{take_old_2}} & old_pair[(k + 14) % 16]);
    end
  end

  // List registers
  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 16; k++) begin
      entry_metric[k] <= next_metric[k];
      entry_pair[k] <= next_pair[k];
    end
  end

  // Snapshot the list as the last result goes in
  assign snap_load = cand_valid & cand_last;

  msd_clock_gate u_snap_gate (
    .clk         (core_clk),
    .enable      (snap_load),
    .test_enable (scan_en),
    .gated_clk   (snap_clock)
  );

  always_ff @(posedge snap_clock) begin
    for (int k = 0; k < 16; k++) begin
      snap_metric[k * 18 +: 18] <= next_metric[k];
      snap_pair[k * 8 +: 8] <= next_pair[k];
    end
    snap_frame <= cand_frame;
    snap_llr_scale <= cand_llr_scale;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      snap_valid <= 1'b0;
    end else if (snap_load) begin
      snap_valid <= 1'b1;
    end else if (snap_ready) begin
      snap_valid <= 1'b0;
    end
  end

endmodule
