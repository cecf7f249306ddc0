module top (input a, b, output y, z);
  NAND2x1_ASAP7_75t_SL u_0 (.A(a), .B(b), .Y(y));
  NAND2x1_ASAP7_75t_SL u_1 (.A(a), .B(b), .Y(z));
  BUFx2_ASAP7_75t_R u_2 (.A(a), .Y());
endmodule
