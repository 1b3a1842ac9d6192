// Elastic buffer memory cut out

// The read data is free in every cycle, so no property can rest on the memory's contents.
module msd_sram_256x48 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  (* anyseq *) logic [47:0] free_rdata;

  assign rdata = free_rdata;

endmodule
