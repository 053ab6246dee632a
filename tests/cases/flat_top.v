module nrx_top (clk, in, out);
  input clk;
  input in;
  output out;
  wire launch;
  wire lane0;
  wire lane1;
  wire lane2;
  wire lane3;
  wire back;
  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(in), .QN(launch));
  nrx_bank u_bank0 (.clk(clk), .d(launch), .q(lane0));
  nrx_bank u_bank1 (.clk(clk), .d(lane0), .q(lane1));
  nrx_bank u_bank2 (.clk(clk), .d(lane1), .q(lane2));
  nrx_bank u_bank3 (.clk(clk), .d(lane2), .q(lane3));
  nrx_router u_router (.clk(clk), .d(lane3), .q(back));
  DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(back), .QN(out));
endmodule
