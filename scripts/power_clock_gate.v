// Clock gate model for the power runs

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  logic enable;

  // Hold the enable while the clock is high
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
