// Elastic buffer memory cut out

// Read as a black box and cut, so that the read data is free in every cycle and no property
// can rest on the memory's contents.
module msd_sram_256x48 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  addr,
  input  wire [47:0] wdata,
  output wire [47:0] rdata
);
endmodule
