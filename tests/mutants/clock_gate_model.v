// the kit's integrated clock gate for the prover, whose front end cannot read the cell model's
// primitives: the enable passes while CLK is low and is held while it is high
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_held;

  always @*
    if (!CLK)
      enable_held = ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
