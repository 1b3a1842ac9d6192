// Distance limit of a table set

module msd_search_limit (
  input  logic        core_clk,
  input  logic        core_rst_n_s,

  // Radius of a set as it completes
  input  logic        load,
  input  logic        load_set,
  input  logic [17:0] radius,

  // Least slice distance whose bound reaches R0
  output logic        done,
  output logic        done_set,
  output logic [12:0] limit
);

  logic        busy;
  logic [3:0]  step;
  logic        target_set;
  logic [25:0] operand;
  logic [15:0] remainder;
  logic [12:0] root;

  logic [15:0] shifted;
  logic [15:0] trial;
  logic        fits;

  // Take one root digit a cycle
  // The limit is the least D with D * D >= 128 * R0, which is the integer
  // square root of 128 * R0, one more unless the root is exact.
  assign shifted = {remainder[13:0], operand[25:24]};
  assign trial = {1'b0, root, 2'b01};
  assign fits = shifted >= trial;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      busy <= 1'b0;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == 4'd12);
      if (load) begin
        busy <= 1'b1;
        step <= 4'd0;
      end else if (busy) begin
        busy <= (step != 4'd12);
        step <= step + 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      target_set <= load_set;
      operand <= {1'b0, radius, 7'd0};
      remainder <= 16'd0;
      root <= 13'd0;
    end else if (busy) begin
      operand <= {operand[23:0], 2'b00};
      remainder <= fits ? shifted - trial : shifted;
      root <= {root[11:0], fits};
    end
  end

  assign done_set = target_set;
  assign limit = (remainder == 16'd0) ? root : root + 13'd1;

endmodule
