// Clock gate with test enable

// Yosys read_liberty leaves integrated clock gates out, so this follows the kit's own
// model: a latch open while CLK is low holds GATE or SCE, and ANDs it with CLK.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
