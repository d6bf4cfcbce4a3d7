// Clock gate cells for netlist simulation

// The kit's Liberty describes these cells by a state table, which Yosys
// cannot turn into a model, so they are written here. The latch is open
// while CLK is low.
`define CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA; \
  input SE; \
  input CLK; \
  reg enable; \
  always_latch begin \
    if (!CLK) enable = ENA | SE; \
  end \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
