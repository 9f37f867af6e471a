module dpd_lse (clk_core, d, q);
  input clk_core;
  input d;
  output [2:0] q;
  wire gclk;
  wire b;
  ICGx2_ASAP7_75t_R u_cg (.CLK(clk_core), .ENA(d), .SE(1'b0), .GCLK(gclk));
  BUFx2_ASAP7_75t_R u_buf (.A(gclk), .Y(b));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(b), .D(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_SL r1 (.CLK(gclk), .D(d), .SI(d), .SE(1'b0), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_SL r2 (.CLK(clk_core), .D(d), .QN(q[2]));
endmodule
