module counter (clk, run, scan_en, scan_in, count, wrap);
  input clk;
  input run;
  input scan_en;
  input scan_in;
  output [1:0] count;
  output wrap;
  wire q0n, q1n, wn, d0, d1, dw, n1, n2, carry;
  wire spare_pool_tie_0_low, spare_pool_sdfh_6_scan_qn;

  SDFHx1_ASAP7_75t_R \count[0]$_DFF_P_  (.CLK(clk), .D(d0), .SE(scan_en), .SI(scan_in), .QN(q0n));
  SDFHx1_ASAP7_75t_R \count[1]$_DFF_P_  (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0n), .QN(q1n));
  SDFHx1_ASAP7_75t_R \wrap$_DFF_P_  (.CLK(clk), .D(dw), .SE(scan_en), .SI(q1n), .QN(wn));
  INVx1_ASAP7_75t_L _1_ (.A(q0n), .Y(count[0]));
  INVx1_ASAP7_75t_L _2_ (.A(q1n), .Y(count[1]));
  INVx1_ASAP7_75t_L _3_ (.A(wn), .Y(wrap));
  XOR2x1_ASAP7_75t_L _4_ (.A(count[0]), .B(run), .Y(d0));
  NAND2x1_ASAP7_75t_L _5_ (.A(count[0]), .B(run), .Y(n1));
  INVx1_ASAP7_75t_L _6_ (.A(n1), .Y(carry));
  XOR2x1_ASAP7_75t_L _7_ (.A(count[1]), .B(carry), .Y(d1));
  NAND2x1_ASAP7_75t_L _8_ (.A(carry), .B(count[1]), .Y(n2));
  INVx1_ASAP7_75t_L _9_ (.A(n2), .Y(dw));
  TIELOx1_ASAP7_75t_L spare_pool_tie_0 (.L(spare_pool_tie_0_low));
  NAND2x1_ASAP7_75t_L spare_pool_nand2_1 (.A(spare_pool_tie_0_low), .B(spare_pool_tie_0_low));
  INVx1_ASAP7_75t_L spare_pool_inv_2 (.A(spare_pool_tie_0_low));
  INVx1_ASAP7_75t_L spare_pool_inv_3 (.A(spare_pool_tie_0_low));
  INVx1_ASAP7_75t_L spare_pool_inv_4 (.A(spare_pool_tie_0_low));
  XOR2x1_ASAP7_75t_L spare_pool_xor2_5 (.A(run), .B(spare_pool_tie_0_low));
  SDFHx1_ASAP7_75t_R spare_pool_sdfh_6 (.CLK(clk), .D(spare_pool_tie_0_low), .SE(scan_en), .SI(wn),
    .QN(spare_pool_sdfh_6_scan_qn));
endmodule
