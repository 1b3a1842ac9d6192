// Lane rounding claims

module lane_rounding_properties (
  input logic [11:0] magnitude_i_q,
  input logic [23:0] square_i,
  input logic [23:0] square_q,
  input logic [18:0] scaled
);

  // Round the sum again with bit 0 of the in-phase square inverted
  // A sum of two squares is never 7 modulo 8, nor 0 modulo 8 with an odd
  // square, so the half-unit carry into bit 6 cannot depend on that bit.
  logic [18:0] scaled_flipped;

  assign scaled_flipped = 19'((25'(square_i ^ 24'd1) + 25'(square_q) + 25'd32) >> 6);

  // Check the low bits of the squares
  always_comb begin
    assert (square_i[0] == magnitude_i_q[0]);
    assert (square_i[1] == 1'b0 && square_q[1] == 1'b0);
    assert (!(square_i[0] && square_i[2]) && !(square_q[0] && square_q[2]));
  end

  // Check that the rounding ignores the bit
  always_comb begin
    assert (scaled_flipped == scaled);
  end

endmodule
