// Node-evaluation lane

module msd_lane (
  input  logic        core_clk,

  // Broadcast residual and the selected own-table entry
  input  logic [13:0] residual_i,
  input  logic [13:0] residual_q,
  input  logic [25:0] own_entry,

  // Sum with its saturation flag, and the metric a cycle later
  output logic [18:0] sum,
  output logic [17:0] metric
);

  localparam logic [17:0] MSAT = 18'h3FFFF;

  logic signed [14:0] forward_i;
  logic signed [14:0] forward_q;
  logic signed [14:0] backward_i;
  logic signed [14:0] backward_q;
  logic [14:0]        absolute_i;
  logic [14:0]        absolute_q;

  logic [11:0]        magnitude_i_q;
  logic [11:0]        magnitude_q_q;
  logic               overflow_q;

  logic [23:0]        square_i;
  logic [23:0]        square_q;
  logic [18:0]        scaled;
  logic [18:0]        sum_q;
  logic [17:0]        metric_q;

  // Subtract the own point both ways and keep the positive difference
  assign forward_i = 15'(signed'(residual_i)) - 15'(signed'(own_entry[12:0]));
  assign forward_q = 15'(signed'(residual_q)) - 15'(signed'(own_entry[25:13]));
  assign backward_i = 15'(signed'(own_entry[12:0])) - 15'(signed'(residual_i));
  assign backward_q = 15'(signed'(own_entry[25:13])) - 15'(signed'(residual_q));
  assign absolute_i = forward_i[14] ? 15'(backward_i) : 15'(forward_i);
  assign absolute_q = forward_q[14] ? 15'(backward_q) : 15'(forward_q);

  // Register the magnitudes
  // A component of 4096 or more already gives a square above MSAT, so only
  // twelve bits and an overflow flag go on to the squares.
  always_ff @(posedge core_clk) begin
    magnitude_i_q <= absolute_i[11:0];
    magnitude_q_q <= absolute_q[11:0];
    overflow_q <= (|absolute_i[14:12]) | (|absolute_q[14:12]);
  end

  // Square and round
  assign square_i = magnitude_i_q * magnitude_i_q;
  assign square_q = magnitude_q_q * magnitude_q_q;
  assign scaled = 19'((25'(square_i) + 25'(square_q) + 25'd32) >> 6);

  // Register the sum and saturate a cycle later
  // The saturation select reaches every bit band of the lane column, so it
  // starts from a register instead of the adder's carry out. The flag is
  // bit 18 of the sum, so that it is placed in the top bit band.
  always_ff @(posedge core_clk) begin
    sum_q <= {overflow_q | scaled[18], scaled[17:0]};
  end

  // Saturate to MSAT
  always_ff @(posedge core_clk) begin
    metric_q <= sum_q[18] ? MSAT : sum_q[17:0];
  end

  assign sum = sum_q;
  assign metric = metric_q;

endmodule
