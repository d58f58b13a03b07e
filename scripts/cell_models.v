// ============================================================================
// cell_models.v
// Cell models that the Liberty files cannot give
// ============================================================================

// The Liberty view describes the gate by a statetable, which Yosys does not
// turn into logic. The latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  always @(CLK or ENA or SE)
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;
endmodule

// physical only
module TAPCELL_ASAP7_75t_R ();
endmodule
