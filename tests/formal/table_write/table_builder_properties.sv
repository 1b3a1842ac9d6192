// Table builder write claims

module table_builder_properties (
  input logic       core_clk,
  input logic       core_rst_n_s,
  input logic       busy,
  input logic [5:0] step,
  input logic       operand_valid,
  input logic [1:0] operand_operation,
  input logic [3:0] operand_point,
  input logic       product_valid,
  input logic [1:0] product_operation,
  input logic [3:0] product_point,
  input logic       tbl_write,
  input logic       tbl_set,
  input logic       tbl_co,
  input logic [3:0] tbl_index,
  input logic       tbl_done
);

  localparam logic [1:0] ROTATE_OWN = 2'd0;
  localparam logic [1:0] ROTATE_CO = 2'd1;
  localparam logic [1:0] OWN = 2'd2;
  localparam logic [1:0] CO = 2'd3;

  logic started;
  logic written;

  entry_written u_written (
    .core_clk     (core_clk),
    .core_rst_n_s (core_rst_n_s),
    .tbl_write    (tbl_write),
    .tbl_set      (tbl_set),
    .tbl_co       (tbl_co),
    .tbl_index    (tbl_index),
    .started      (started),
    .written      (written)
  );

  // Number the entries 0 to 31, own entries first
  function automatic logic [4:0] position(input logic [1:0] operation, input logic [3:0] point);
    return {operation == CO, point};
  endfunction

  // Step at which an operation is issued
  function automatic logic [5:0] issue_step(input logic [1:0] operation, input logic [3:0] point);
    case (operation)
      ROTATE_OWN: return 6'd0;
      ROTATE_CO: return 6'd1;
      OWN: return 6'd3 + 6'(point);
      default: return 6'd19 + 6'(point);
    endcase
  endfunction

  // Hold the count at the last step
  function automatic logic [5:0] limited_step(input logic [5:0] value);
    return (value > 6'd35) ? 6'd35 : value;
  endfunction

  logic       operand_entry;
  logic       product_entry;
  logic [4:0] operand_position;
  logic [4:0] product_position;
  logic [4:0] bus_position;

  assign operand_entry = (operand_operation == OWN) | (operand_operation == CO);
  assign product_entry = (product_operation == OWN) | (product_operation == CO);
  assign operand_position = position(operand_operation, operand_point);
  assign product_position = position(product_operation, product_point);
  assign bus_position = {tbl_co, tbl_index};

  always_ff @(posedge core_clk) begin
    if (started) begin
      // Claim: set 0, co-beam entry 7 rests on the bus with the write low only before its first write after a reset
      assert (!(!tbl_set & tbl_co & (tbl_index == 4'd7) & !tbl_write) | !written);

      // Claim: once that entry is written, the bus rests only on co-beam entry 15
      assert (!(written & !tbl_write) | (tbl_co & (tbl_index == 4'd15)));

      // Claim: a set is done only after set 0, co-beam entry 7 was written
      assert (!tbl_done | written);

      // Tie the set and the late co-beam writes to that write
      assert (!tbl_set | written);
      assert (!(tbl_write & tbl_co & (tbl_index > 4'd7)) | written);

      // Step through a build
      assert (!busy | (step <= 6'd35));
      assert (busy | !(operand_valid | product_valid | tbl_write | tbl_done));

      // Issue in every step of a build but the third
      assert (!(busy & (step >= 6'd1) & (step <= 6'd34) & (step != 6'd3)) | operand_valid);
      assert (!(busy & ((step == 6'd0) | (step == 6'd3))) | !operand_valid);
      assert (!(busy & (step == 6'd35)) | operand_valid | product_valid | tbl_write | tbl_done);

      // Hold the operand one step behind the counter
      assert (!operand_valid | (busy & (step == issue_step(operand_operation, operand_point) + 6'd1)));

      // Keep the product two steps and the bus three steps behind, up to the last step
      assert (!product_valid | (step == limited_step(issue_step(product_operation, product_point) + 6'd2)));
      assert (!tbl_write | (busy & (step == limited_step(issue_step(tbl_co ? CO : OWN, tbl_index) + 6'd3))));

      // Keep the pipeline full and in order during a build
      assert (!(operand_valid & (operand_operation == ROTATE_OWN)) | !product_valid);
      assert (!(operand_valid & (operand_operation == ROTATE_CO))
              | (product_valid & (product_operation == ROTATE_OWN)));
      assert (!(operand_valid & operand_entry & (operand_position == 5'd0)) | !product_valid);
      assert (!(operand_valid & operand_entry & (operand_position != 5'd0))
              | (product_valid & product_entry & (product_position == operand_position - 5'd1)));

      assert (!(product_valid & (product_operation == ROTATE_OWN))
              | (operand_valid & (operand_operation == ROTATE_CO)));
      assert (!(product_valid & (product_operation == ROTATE_CO)) | !operand_valid);
      assert (!(product_valid & !product_entry) | !tbl_write);
      assert (!product_valid | busy);
      assert (!(product_valid & product_entry & (product_position != 5'd31))
              | (operand_valid & operand_entry & (operand_position == product_position + 5'd1)));
      assert (!(product_valid & product_entry & (product_position == 5'd31))
              | ((step == 6'd35) & !operand_valid));
      assert (!(product_valid & product_entry & (product_position == 5'd0)) | !tbl_write);
      assert (!(product_valid & product_entry & (product_position != 5'd0))
              | (tbl_write & (bus_position == product_position - 5'd1)));

      assert (!(tbl_write & (bus_position != 5'd31))
              | (product_valid & product_entry & (product_position == bus_position + 5'd1)));
      assert (!(tbl_write & (bus_position == 5'd31)) | ((step == 6'd35) & !operand_valid & !product_valid));

      // End a build with the done pulse alone
      assert (!tbl_done | ((step == 6'd35) & !operand_valid & !product_valid & !tbl_write
                           & tbl_co & (tbl_index == 4'd15)));
    end
  end

endmodule
