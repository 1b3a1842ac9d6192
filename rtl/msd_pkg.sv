// Spume-MSD shared constants

package msd_pkg;

  // Saturated metric
  localparam logic [17:0] MSAT = 18'h3FFFF;

  // Register file version
  localparam logic [7:0] VERSION = 8'd1;

  // Register defaults
  localparam logic [11:0] RING_RATIO_DEFAULT = 12'd1437;
  localparam logic [3:0] KP_DEFAULT = 4'd2;
  localparam logic [3:0] KI_DEFAULT = 4'd14;
  localparam logic [15:0] SPACING_DEFAULT = 16'd256;
  localparam logic [17:0] RADIUS_DEFAULT = 18'd262143;
  localparam logic [7:0] LLR_SCALE_DEFAULT = 8'd4;

endpackage
