// Small netlist for the power census tests: one SRAM behind its clock gate, one register, one gate
module small (core_clk, cfg_clk, a, y);
  input core_clk;
  input cfg_clk;
  input a;
  output y;
  wire gclk;
  wire ce;
  wire q;
  wire [1:0] rd;
  ICGx1_ASAP7_75t_R \u_ram.gate.icg  (.GCLK(gclk), .ENA(ce), .SE(1'b0), .CLK(core_clk));
  fakeram7_128x64 \u_ram.macro  (.rd_out({rd[1], rd[0]}), .ce_in(ce), .clk(gclk));
  SDFHx1_ASAP7_75t_R \u_unit.r$_DFF_P_  (.CLK(core_clk), .D(a), .QN(q), .SE(1'b0), .SI(1'b0));
  INVx1_ASAP7_75t_R _1_ (.A(q), .Y(ce));
  BUFx2_ASAP7_75t_R _2_ (.A(rd[0]), .Y(y));
endmodule
