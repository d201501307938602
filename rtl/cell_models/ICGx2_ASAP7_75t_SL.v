// Integrated clock gate model

module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  // verilator lint_off LATCH
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  // verilator lint_on LATCH

  assign GCLK = CLK & enable_latched;

endmodule
