// Integrated clock gates of the kit
//
// Yosys does not import clock_gating_integrated_cell groups from Liberty, so
// these are written out. The enable latch is transparent while CLK is low,
// and always_latch also evaluates it at time 0, before the first clock edge.

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
