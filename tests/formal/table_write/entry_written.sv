// Set 0 co-beam entry 7 written since the core reset

module entry_written (
  input  logic       core_clk,
  input  logic       core_rst_n_s,
  input  logic       tbl_write,
  input  logic       tbl_set,
  input  logic       tbl_co,
  input  logic [3:0] tbl_index,
  output logic       started,
  output logic       written
);

  // Note the first core reset
  // Nothing is claimed before it, because the design starts from an unknown state.
  initial started = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      started <= 1'b1;
    end
  end

  // Note the write of the entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n_s) begin
      written <= 1'b0;
    end else if (tbl_write & !tbl_set & tbl_co & (tbl_index == 4'd7)) begin
      written <= 1'b1;
    end
  end

endmodule
