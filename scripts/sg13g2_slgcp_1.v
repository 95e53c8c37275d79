// Simulation model of the kit's test-enabled clock gate, which the Liberty-derived cell
// models leave out: a latch open while CLK is low, ANDed with CLK.
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
