module icf (clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire d;
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(d));
  sg13g2_dfrbpq_1 \u_regs.hold$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(y));
endmodule
