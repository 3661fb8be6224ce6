// Test input of scripts/reset_crossing.py: a clear that equals the synchronizer's output but can glitch as rst_n falls, must fail (exit 1).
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
  wire rst_n_bar;
  wire with_pin_n;
  wire without_pin_n;
  wire core_rst_n;
  wire held;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 \u_core_reset.meta  (.CLK(clk), .D(rst_n), .RESET_B(one), .Q(meta));
  sg13g2_dfrbpq_1 \u_core_reset.stable  (.CLK(clk), .D(meta), .RESET_B(one), .Q(stable));
  sg13g2_inv_1 pin_inverter (.A(rst_n), .Y(rst_n_bar));
  sg13g2_nand2_1 with_pin (.A(stable), .B(rst_n), .Y(with_pin_n));
  sg13g2_nand2_1 without_pin (.A(stable), .B(rst_n_bar), .Y(without_pin_n));
  sg13g2_nand2_1 rst_join (.A(with_pin_n), .B(without_pin_n), .Y(core_rst_n));
  sg13g2_dfrbpq_1 \u_core.held  (.CLK(clk), .D(d), .RESET_B(core_rst_n), .Q(held));
  sg13g2_dfrbpq_1 \u_core.copy  (.CLK(clk), .D(held), .RESET_B(one), .Q(q));
endmodule
