// Clock gate model against the kit cell

module clock_gate_match_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;
  localparam int REPORT_EVERY = 5000;

  // Changes closer than this to a clock edge count as near the edge
  localparam int NEAR_PS = 40;

  logic clk = 1'b0;
  logic gate = 1'b0;
  logic sce = 1'b0;
  wire  gclk_model;
  wire  gclk_kit;

  int          checks = 0;
  int          mismatches = 0;
  int          model_rises = 0;
  int          kit_rises = 0;
  int          model_falls = 0;
  int          kit_falls = 0;
  int          changes_high = 0;
  int          changes_low = 0;
  int          changes_near = 0;

  // The proof model shares the kit cell's name, so it is compiled here under
  // the name clock_gate_model.
  clock_gate_model u_model (
    .GATE (gate),
    .SCE  (sce),
    .CLK  (clk),
    .GCLK (gclk_model)
  );

  sg13g2_slgcp_1 u_kit (
    .GATE (gate),
    .SCE  (sce),
    .CLK  (clk),
    .GCLK (gclk_kit)
  );

  // Count the gated clock edges of both
  always @(posedge gclk_model) model_rises++;
  always @(posedge gclk_kit) kit_rises++;
  always @(negedge gclk_model) model_falls++;
  always @(negedge gclk_kit) kit_falls++;

  // Compare both outputs once every change has settled
  // Inputs change at least 2 ps apart, so the check 1 ps later sees no newer change.
  always @(clk, gate, sce) begin
    #1ps;
    checks++;
    if (gclk_model !== gclk_kit || model_rises != kit_rises || model_falls != kit_falls) begin
      mismatches++;
      if (mismatches <= 10)
        $display("clock_gate_match: mismatch at %0.3f ns: CLK %b GATE %b SCE %b, GCLK model %b kit %b, rises %0d/%0d, falls %0d/%0d",
                 $realtime, clk, gate, sce, gclk_model, gclk_kit, model_rises, kit_rises, model_falls, kit_falls);
    end
  end

  // Change the enables at random
  task automatic change_enables();
    case ($urandom_range(2, 0))
      0: gate = !gate;
      1: sce = !sce;
      default: {gate, sce} = 2'($urandom_range(3, 0));
    endcase
    if (clk)
      changes_high++;
    else
      changes_low++;
  endtask

  // Drive one clock phase, changing the enables or not just after its start,
  // in its middle and just before its end
  task automatic drive_phase(input int half_ps);
    int start_ps;
    int middle_ps;
    int end_ps;

    start_ps = $urandom_range(NEAR_PS, 2);
    middle_ps = $urandom_range(half_ps - NEAR_PS - 2, NEAR_PS + 2);
    end_ps = half_ps - $urandom_range(NEAR_PS, 2);

    #(start_ps * 1ps);
    if ($urandom_range(1, 0)) begin
      change_enables();
      changes_near++;
    end
    #((middle_ps - start_ps) * 1ps);
    if ($urandom_range(1, 0))
      change_enables();
    #((end_ps - middle_ps) * 1ps);
    if ($urandom_range(1, 0)) begin
      change_enables();
      changes_near++;
    end
    #((half_ps - end_ps) * 1ps);
  endtask

  initial begin
    $display("clock_gate_match: %0d cycles", CYCLES);

    // Settle both latches with the clock low
    #1ns;

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      drive_phase($urandom_range(5000, 200));
      clk = 1'b1;
      drive_phase($urandom_range(5000, 200));
      clk = 1'b0;
      if (cycle % REPORT_EVERY == 0)
        $display("clock_gate_match: %0d cycles, %0d checks, %0d gated clock edges", cycle, checks, model_rises);
    end
    #1ns;

    $display("clock_gate_match: %0d enable changes while CLK high, %0d while low, %0d within %0d ps of an edge",
             changes_high, changes_low, changes_near, NEAR_PS);
    if (mismatches == 0 && checks > 0 && model_rises > 0 && model_rises < CYCLES)
      $display("clock_gate_match: PASS, %0d checks, %0d gated clock edges in %0d cycles", checks, model_rises, CYCLES);
    else
      $display("clock_gate_match: FAIL, %0d mismatches in %0d checks, %0d and %0d gated clock edges",
               mismatches, checks, model_rises, kit_rises);
    $finish;
  end

endmodule
