// Behavioural models of the two kits' clock-gate cells, for the four-state check
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE, SCE, CLK;
  reg    enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
