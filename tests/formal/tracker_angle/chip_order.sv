// Chip order record

module chip_order (
  input  logic       core_clk,
  input  logic       core_rst_n_s,
  input  logic       chip_valid,
  input  logic [4:0] chip_index,
  output logic       reset_seen,
  output logic       chip_seen,
  output logic [4:0] last_index,
  output logic       in_order
);

  // Mark the first core reset
  // Nothing is claimed before it, because the registers start unknown.
  logic reset_mark = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      reset_mark <= 1'b1;
    end
  end

  assign reset_seen = reset_mark;

  // Keep the index of the last chip since the reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      chip_seen <= 1'b0;
    end else if (chip_valid) begin
      chip_seen <= 1'b1;
    end
    if (chip_valid) begin
      last_index <= chip_index;
    end
  end

  // Start a block at chip 0 and go on one chip at a time
  assign in_order = !chip_valid | (chip_index == 5'd0) | (chip_seen & (chip_index == last_index + 5'd1));

endmodule
