module icf (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire d;
  wire gclk;
  wire q2;
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(d));
  sg13g2_dfrbpq_1 \u_regs.hold$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(y));
  sg13g2_slgcp_1 \clockgate$_1  (.CLK(clk), .GATE(a), .SCE(1'b0), .GCLK(gclk));
  sg13g2_dfrbpq_1 \u_regs.snap$_DFFE_PN0P_  (.CLK(gclk), .RESET_B(rst_n), .D(b), .Q(q2));
endmodule
