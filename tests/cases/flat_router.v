module nrx_router (clk, d, q);
  input clk;
  input d;
  output q;
  wire stored;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(stored));
  INVx1_ASAP7_75t_R i0 (.A(stored), .Y(q));
endmodule
