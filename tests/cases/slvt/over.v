module chain (a, y);
  input a;
  output y;
  wire [10:0] n;

  assign n[0] = a;
  BUFx2_ASAP7_75t_SL u_buffer0 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_SL u_buffer2 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u_buffer3 (.A(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_R u_buffer4 (.A(n[4]), .Y(n[5]));
  BUFx2_ASAP7_75t_R u_buffer5 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_R u_buffer6 (.A(n[6]), .Y(n[7]));
  BUFx2_ASAP7_75t_R u_buffer7 (.A(n[7]), .Y(n[8]));
  BUFx2_ASAP7_75t_R u_buffer8 (.A(n[8]), .Y(n[9]));
  BUFx2_ASAP7_75t_R u_buffer9 (.A(n[9]), .Y(n[10]));
  assign y = n[10];
endmodule
