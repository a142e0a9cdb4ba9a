// Functional models of the kit's clock gates, which the Liberty cell models leave out
`timescale 1ns/1ps

`define ASAP7_CLOCK_GATE(NAME) \
module NAME (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(*) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Every size, as the clock tree resizes the gates
`define ASAP7_CLOCK_GATES(FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx1_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx2_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx3_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx4_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx4DC_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx5_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``FLAVOUR) \
`ASAP7_CLOCK_GATE(ICGx8DC_ASAP7_75t_``FLAVOUR)

`ASAP7_CLOCK_GATES(L)
`ASAP7_CLOCK_GATES(R)
`ASAP7_CLOCK_GATES(SL)

`undef ASAP7_CLOCK_GATES
`undef ASAP7_CLOCK_GATE
