module nrx_macro_clkgate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // One gate drives one SRAM clock pin (25 fF) over up to 55 um of branch,
  // which the smallest gate drives past the slew limit. The gate takes no
  // scan enable, since no SRAM is on a chain.
  ICGx5_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );

endmodule
