// Functional models of the kit's clock gate, which the Liberty cell models leave out
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
