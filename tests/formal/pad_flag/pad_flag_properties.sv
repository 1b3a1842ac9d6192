// Elastic buffer pad flag claims

module pad_flag_properties (
  input logic        core_clk,
  input logic        core_rst_n_s,
  input logic        sym_valid,
  input logic        epoch_start,
  input logic [10:0] ebuf_free,
  input logic        pending,
  input logic        write_valid,
  input logic [9:0]  fill_word,
  input logic [9:0]  issue_word,
  input logic [9:0]  head_word,
  input logic        head_half,
  input logic [1:0]  read_busy,
  input logic [1:0]  capture_valid,
  input logic        pad_valid,
  input logic [9:0]  pad_word,
  input logic        out_load,
  input logic        end_pad
);

  // Note the first core reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      started <= 1'b1;
    end
  end

  // Measure the words from the head
  // The counters run over 1,024 words, twice the memory, so these distances are
  // exact as long as the buffer never holds more than it can.
  logic [9:0]  words_held;
  logic [9:0]  issue_ahead;
  logic [9:0]  fill_ahead;
  logic [9:0]  pad_ahead;
  logic [11:0] slots_used;
  logic        head_memory;
  logic [1:0]  memory_busy;

  assign words_held = fill_word - issue_word;
  assign issue_ahead = issue_word - head_word;
  assign fill_ahead = fill_word - head_word;
  assign pad_ahead = pad_word - head_word;
  assign slots_used = 12'd2 * 12'(words_held) + 12'd2 * 12'(write_valid) + 12'(pending);
  assign head_memory = head_word[0];
  assign memory_busy = read_busy | capture_valid;

  always_ff @(posedge core_clk) begin
    if (started) begin
      // Take no more samples than the free count allows
      assume (11'(sym_valid) + 11'(epoch_start) <= ebuf_free);

      // Claim: the reader never stands on the upper half of the pad word
      assert (!(out_load & head_half & end_pad));
      assert (!(head_half & pad_valid & (pad_word == head_word)));

      // Keep the pad word between the head and the fill word
      assert (!pad_valid | (pad_ahead <= fill_ahead));

      // Count every held sample against the free count
      assert (ebuf_free <= 11'd1024);
      assert (slots_used <= 12'd1024 - 12'(ebuf_free));

      // Keep the reads between the head and the fill word
      assert (issue_ahead <= 10'd2);
      assert (10'(issue_ahead + words_held) == fill_ahead);
      assert (fill_ahead <= 10'd514);

      // Hold one read word a memory, the head word's first
      assert (!(read_busy[0] & capture_valid[0]));
      assert (!(read_busy[1] & capture_valid[1]));
      assert ((issue_ahead == 10'd0) == (memory_busy == 2'b00));
      assert (!(issue_ahead == 10'd1) | (memory_busy[head_memory] & !memory_busy[!head_memory]));
      assert (!(issue_ahead == 10'd2) | (memory_busy == 2'b11));

      // Keep the head word captured while its upper half waits
      assert (!head_half | capture_valid[head_memory]);
    end
  end

endmodule
