module counter (clk, run, scan_en, scan_in, count, wrap);
  input clk;
  input run;
  input scan_en;
  input scan_in;
  output [1:0] count;
  output wrap;
  wire sn, q0n, q1n, q2n, wn, q2, d0, d1, d2, dw, n1, n2, n3, carry, carry2;

  DFFHQNx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(clk), .D(d0), .QN(q0n));
  DFFHQNx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_R \count[2]$_DFF_P_  (.CLK(clk), .D(d2), .QN(q2n));
  DFFHQNx1_ASAP7_75t_R \wrap$_DFF_P_  (.CLK(clk), .D(dw), .QN(wn));
  INVx1_ASAP7_75t_L _01_ (.A(q0n), .Y(count[0]));
  INVx1_ASAP7_75t_L _02_ (.A(q1n), .Y(count[1]));
  INVx1_ASAP7_75t_L _03_ (.A(q2n), .Y(q2));
  INVx1_ASAP7_75t_L _04_ (.A(wn), .Y(wrap));
  XOR2x1_ASAP7_75t_L _05_ (.A(count[0]), .B(run), .Y(d0));
  NAND2x1_ASAP7_75t_L _06_ (.A(count[0]), .B(run), .Y(n1));
  INVx1_ASAP7_75t_L _07_ (.A(n1), .Y(carry));
  XOR2x1_ASAP7_75t_L _08_ (.A(count[1]), .B(carry), .Y(d1));
  NAND2x1_ASAP7_75t_L _09_ (.A(carry), .B(count[1]), .Y(n2));
  INVx1_ASAP7_75t_L _10_ (.A(n2), .Y(carry2));
  XOR2x1_ASAP7_75t_L _11_ (.A(q2), .B(carry2), .Y(d2));
  NAND2x1_ASAP7_75t_L _12_ (.A(carry2), .B(q2), .Y(n3));
  INVx1_ASAP7_75t_L _13_ (.A(n3), .Y(dw));
  DFFHQNx1_ASAP7_75t_R \spare$_DFF_P_  (.CLK(clk), .D(run), .QN(sn));
endmodule
