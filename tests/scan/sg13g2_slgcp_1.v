// Clock gate with test enable, whose Liberty statetable has no logic model

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE;
  input SCE;
  input CLK;

  reg enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
