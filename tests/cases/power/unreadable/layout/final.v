module tjd (core_clk);
 input core_clk;
 SDFHx1_ASAP7_75t_R \u_a.q_reg  (.CLK(core_clk));
endmodule
