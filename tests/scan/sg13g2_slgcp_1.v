// Functional model of the kit's clock gate for shift simulation, which read_liberty leaves out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  // Latch open while CLK is low, as the Liberty's latch_posedge_precontrol
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
