module leaf (input a, b, output y);
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(y));
endmodule

module top (input clk, a, b, output q);
  wire n1, n2;
  leaf u_leaf0 (.a(a), .b(b), .y(n1));
  leaf u_leaf1 (.a(n1), .b(b), .y(n2));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_L u_inv (.A(a), .Y());
  NAND2x1_ASAP7_75t_SL u_fast (.A(a), .B(b), .Y());
  fakeram7_64x256 u_ram (.clk(clk));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
endmodule
