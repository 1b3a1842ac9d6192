// Distance limit with its clock gates forced open

module limit_gates_check (
  input logic        core_rst_n_s,
  input logic        load,
  input logic        load_set,
  input logic [17:0] radius
);

  logic core_clk;

  formal_clock u_clock (
    .clock (core_clk)
  );

  // Outputs of both copies
  logic        kept_done,     forced_done;
  logic        kept_done_set, forced_done_set;
  logic [12:0] kept_limit,    forced_limit;

  // Two copies on shared inputs, with the test enable held low as in functional use
  // The proof script holds the enable of each gate that the task names high in u_forced.
  msd_search_limit u_kept (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .scan_en      (1'b0),
    .load         (load),
    .load_set     (load_set),
    .radius       (radius),
    .done         (kept_done),
    .done_set     (kept_done_set),
    .limit        (kept_limit)
  );

  msd_search_limit u_forced (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .scan_en      (1'b0),
    .load         (load),
    .load_set     (load_set),
    .radius       (radius),
    .done         (forced_done),
    .done_set     (forced_done_set),
    .limit        (forced_limit)
  );

  // Note the first core reset
  // Nothing is claimed before it, because both copies start from unknown states.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      started <= 1'b1;
    end
  end

  // Check what the search reads
  // The search reads done in every cycle, and the set and the limit only while done is high.
  always_comb begin
    if (started) begin
      done_equal: assert (kept_done == forced_done);
      done_set_equal: assert (!kept_done || (kept_done_set == forced_done_set));
      limit_equal: assert (!kept_done || (kept_limit == forced_limit));
    end
  end

  // Hold the copies together while a root is taken
  always_comb begin
    if (started) begin
      busy_equal: assert (u_kept.busy == u_forced.busy);
      step_equal: assert (!u_kept.busy || (u_kept.step == u_forced.step));
      target_set_equal: assert (!(u_kept.busy || kept_done) || (u_kept.target_set == u_forced.target_set));
      operand_equal: assert (!u_kept.busy || (u_kept.operand == u_forced.operand));
      remainder_equal: assert (!(u_kept.busy || kept_done) || (u_kept.remainder == u_forced.remainder));
      root_equal: assert (!(u_kept.busy || kept_done) || (u_kept.root == u_forced.root));
    end
  end

endmodule
