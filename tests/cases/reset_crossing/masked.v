// Test input of scripts/reset_crossing.py: a scan bypass multiplexer built with its consensus term, must pass (exit 0).
module icf (clk, rst_n, scan_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output q;
  wire one;
  wire meta;
  wire stable;
  wire pick_stable_n;
  wire both_n;
  wire pick_pin_n;
  wire core_rst_n;
  wire held;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_core_reset.meta  (.CLK(clk), .D(rst_n), .RESET_B(one), .Q(meta));
  sg13g2_dfrbpq_1 \u_core_reset.stable  (.CLK(clk), .D(meta), .RESET_B(one), .Q(stable));
  sg13g2_nand2b_1 pick_stable (.A_N(scan_mode), .B(stable), .Y(pick_stable_n));
  sg13g2_nand2_1 consensus (.A(stable), .B(rst_n), .Y(both_n));
  sg13g2_nand2_1 pick_pin (.A(rst_n), .B(scan_mode), .Y(pick_pin_n));
  sg13g2_nand3_1 rst_mux (.A(pick_stable_n), .B(both_n), .C(pick_pin_n), .Y(core_rst_n));
  sg13g2_dfrbpq_1 \u_core.held  (.CLK(clk), .D(d), .RESET_B(core_rst_n), .Q(held));
  sg13g2_dfrbpq_1 \u_core.copy  (.CLK(clk), .D(held), .RESET_B(one), .Q(q));
endmodule
