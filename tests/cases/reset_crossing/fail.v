// Test input of scripts/reset_crossing.py: registers that sample a register cleared by rst_n, must fail (exit 1).
module icf (clk, rst_n, reg_rst_n, scan_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input reg_rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output [3:0] q;
  wire one;
  wire cleared;
  wire mixed;
  wire gclk;
  wire inverted;
  wire scan_d;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_core.cleared  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(cleared));
  sg13g2_and2_1 mix (.A(cleared), .B(d), .X(mixed));
  sg13g2_dfrbpq_1 \u_core.sample  (.CLK(clk), .D(mixed), .RESET_B(one), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_port.sample  (.CLK(clk), .D(mixed), .RESET_B(reg_rst_n), .Q(q[1]));
  sg13g2_slgcp_1 \u_core.gate  (.CLK(clk), .GATE(cleared), .SCE(scan_en), .GCLK(gclk));
  sg13g2_inv_1 rst_inverter (.A(rst_n), .Y(inverted));
  sg13g2_dfrbpq_1 \u_core.inverted  (.CLK(gclk), .D(inverted), .RESET_B(one), .Q(q[2]));
  sg13g2_mux2_1 scan_mux (.A0(d), .A1(cleared), .S(scan_mode), .X(scan_d));
  sg13g2_dfrbpq_1 \u_core.scanned  (.CLK(clk), .D(scan_d), .RESET_B(one), .Q(q[3]));
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_sram.u_macro  (.A_CLK(clk), .A_MEN(one), .A_WEN(cleared), .A_REN(1'b0),
    .A_ADDR({9{1'b0}}), .A_DIN({d, 31'd0}), .A_BM(32'hffffffff), .A_DLY(one), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
    .A_DOUT());
endmodule
