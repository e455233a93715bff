module tjd (scan_in);
  input scan_in;
  wire n1;
  wire n2;
  SDFHx1_ASAP7_75t_R spare_x0y0_flop0 (.SI(scan_in), .QN(n1));
  BUFx2_ASAP7_75t_R hold0 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_R \u_a.q_reg  (.SI(n2), .QN());
  SDFHx1_ASAP7_75t_R \u_b.r_reg  (.SI(n2), .QN());
endmodule
