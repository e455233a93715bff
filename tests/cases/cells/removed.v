module stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  INVxp33_ASAP7_75t_R u_invert (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n1), .QN(q));
endmodule

module block (clk, a, b, y);
  input clk;
  input [1:0] a;
  input b;
  output [1:0] y;
  wire n2;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a[0]), .B(b), .Y(n2));
  stage \u_stage[0] (.clk(clk), .d(n2), .q(y[0]));
  stage \u_stage[1] (.clk(clk), .d(a[1]), .q(y[1]));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
