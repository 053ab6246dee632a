module nrx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Both edges are synchronized, so the reset asserts and releases at a clock edge. An asynchronous
  // assertion would reach the ready and valid outputs in the setup window of a port that is not in
  // reset.
  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;

endmodule
