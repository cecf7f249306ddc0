module top (input a, b, c, d, e, output y);
  wire n1;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI311xp33_ASAP7_75t_R u_aoi (.A1(n1), .A2(b), .A3(c), .B(d), .C(e), .Y(y));
endmodule
