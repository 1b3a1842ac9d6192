// Elastic buffer free count claims

module room_properties (
  input logic        core_clk,
  input logic        core_rst_n_s,
  input logic        ready_q,
  input logic        port_valid,
  input logic        multiply_buffer,
  input logic        multiply_block_end,
  input logic        sym_valid,
  input logic        epoch_start,
  input logic        end_flush,
  input logic        end_armed,
  input logic [10:0] ebuf_free,
  input logic        pending,
  input logic        write_valid,
  input logic [9:0]  fill_word,
  input logic [9:0]  issue_word
);

  // Start after the first core reset, or from any state that the claims below allow
  // The started flag has no initial value for this. A copy that overfills the buffer
  // then fails in the base case without a thousand cycles of filling, and the
  // induction covers every state that the claims allow anyway.
  logic started;
  logic first;

  initial first = 1'b1;

  always_ff @(posedge core_clk) begin
    first <= 1'b0;
    if (!core_rst_n_s) begin
      started <= 1'b1;
    end
  end

  // Count the samples on their way to the buffer
  // A sample in the port register or the derotator takes at most one slot, a
  // data sample or the pad of a block end.
  logic [11:0] in_flight;
  logic [9:0]  words_held;
  logic [11:0] slots_used;

  assign in_flight = 12'(port_valid) + 12'(multiply_buffer | multiply_block_end) + 12'(sym_valid)
                   + 12'(epoch_start) + 12'(end_flush);
  assign words_held = fill_word - issue_word;
  assign slots_used = 12'd2 * 12'(words_held) + 12'd2 * 12'(write_valid) + 12'(pending);

  // Claim: the buffer never takes more samples than its free count allows
  logic room_kept;

  assign room_kept = 11'(sym_valid) + 11'(epoch_start) <= ebuf_free;

  // Leave room for every sample in flight, and one more while ready is high
  logic flight_covered;

  assign flight_covered = (in_flight <= 12'(ebuf_free)) & (!ready_q | (in_flight + 12'd1 <= 12'(ebuf_free)));

  // Count every held sample exactly
  logic count_exact;

  assign count_exact = (ebuf_free <= 11'd1024) & (slots_used == 12'd1024 - 12'(ebuf_free))
                     & !(write_valid & pending);

  // Keep the pad symbol of a stream end apart from the derotator's samples
  logic pad_apart;

  assign pad_apart = (!end_flush | !(port_valid | multiply_buffer | multiply_block_end | end_armed))
                   & !(multiply_buffer & multiply_block_end) & !(sym_valid & epoch_start);

  always_ff @(posedge core_clk) begin
    if (started & first) begin
      assume (room_kept & flight_covered & count_exact & pad_apart);
    end
    if (started) begin
      assert (room_kept);
      assert (flight_covered);
      assert (count_exact);
      assert (pad_apart);
    end
  end

endmodule
