// Test input of scripts/reset_crossing.py: behavioural code that is no netlist, must not run (exit 2).
module icf (clk, rst_n, scan_mode, scan_en, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input d;
  output q;
  wire held;
  sg13g2_dfrbpq_1 \u_core.held  (.CLK(clk), .D(d), .RESET_B(rst_n), .Q(held));
  always @(posedge clk) q <= held;
endmodule
