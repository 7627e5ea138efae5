// Clock gate models for simulation
// Written by hand from the statetable and state_function of the kit's Liberty, because yosys
// read_liberty cannot turn a statetable into a model. The enable latch is transparent while CLK is low.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;
  reg    int_gate;

  always @(CLK or GATE or SCE)
    if (!CLK)
      int_gate <= GATE | SCE;

  assign GCLK = CLK & int_gate;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;
  reg    int_gate;

  always @(CLK or GATE)
    if (!CLK)
      int_gate <= GATE;

  assign GCLK = CLK & int_gate;
endmodule
