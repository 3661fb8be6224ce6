// Test input of scripts/reset_crossing.py: the fault of icf_reg_port in a hierarchical netlist, must fail (exit 1).
module icf_reset_sync (clk, rst_in_n, scan_mode, rst_out_n);
  input clk;
  input rst_in_n;
  input scan_mode;
  output rst_out_n;
  wire one;
  wire meta;
  wire stable;
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_dfrbpq_1 meta_reg (.CLK(clk), .D(one), .RESET_B(rst_in_n), .Q(meta));
  sg13g2_dfrbpq_1 stable_reg (.CLK(clk), .D(meta), .RESET_B(rst_in_n), .Q(stable));
  sg13g2_mux2_1 bypass (.A0(stable), .A1(rst_in_n), .S(scan_mode), .X(rst_out_n));
endmodule

module icf_reg_port (clk, core_rst_n, req_sync, acc_rdata, core_rdata);
  input clk;
  input core_rst_n;
  input req_sync;
  input [1:0] acc_rdata;
  output [1:0] core_rdata;
  wire taken;
  wire taken_d;
  wire keep;
  sg13g2_or2_1 keep_or (.A(taken), .B(core_rst_n), .X(keep));
  sg13g2_and2_1 taken_and (.A(req_sync), .B(keep), .X(taken_d));
  sg13g2_dfrbpq_1 taken_reg (.CLK(clk), .D(taken_d), .RESET_B(1'b1), .Q(taken));
  sg13g2_dfrbpq_1 \core_rdata_reg[0]  (.CLK(clk), .D(acc_rdata[0]), .RESET_B(1'b1), .Q(core_rdata[0]));
  sg13g2_dfrbpq_1 \core_rdata_reg[1]  (.CLK(clk), .D(acc_rdata[1]), .RESET_B(1'b1), .Q(core_rdata[1]));
endmodule

module icf (clk, rst_n, scan_mode, scan_en, req, rdata);
  input clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input req;
  output [1:0] rdata;
  wire core_rst_n;
  wire [1:0] regs;
  icf_reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(scan_mode), .rst_out_n(core_rst_n));
  sg13g2_dfrbpq_1 \u_regs.value_reg[0]  (.CLK(clk), .D(req), .RESET_B(core_rst_n), .Q(regs[0]));
  sg13g2_dfrbpq_1 \u_regs.value_reg[1]  (.CLK(clk), .D(regs[0]), .RESET_B(core_rst_n), .Q(regs[1]));
  icf_reg_port u_reg_port (clk, core_rst_n, req, regs, rdata);
endmodule
