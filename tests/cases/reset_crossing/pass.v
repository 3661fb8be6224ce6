// Test input of scripts/reset_crossing.py: a reset synchronizer asserted in step with clk, must pass (exit 0).
module icf (clk, rst_n, scan_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output q;
  wire one;
  wire rst_buf;
  wire meta;
  wire stable;
  wire core_rst_n;
  wire held;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_buf_1 rst_buffer (.A(rst_n), .X(rst_buf));
  sg13g2_dfrbpq_1 \u_core_reset.meta  (.CLK(clk), .D(rst_buf), .RESET_B(one), .Q(meta));
  sg13g2_dfrbpq_1 \u_core_reset.stable  (.CLK(clk), .D(meta), .RESET_B(1'b1), .Q(stable));
  sg13g2_mux2_1 rst_mux (.A0(stable), .A1(rst_n), .S(scan_mode), .X(core_rst_n));
  sg13g2_dfrbpq_1 \u_core.held  (.CLK(clk), .D(d), .RESET_B(core_rst_n), .Q(held));
  sg13g2_dfrbpq_1 \u_core.copy  (.CLK(clk), .D(held), .RESET_B(one), .Q(q));
endmodule
