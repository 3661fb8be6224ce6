# ===========================================================================
# pins_fail.sdc  -  port delays with another clk reference pin
# ===========================================================================

create_clock -name clk     -period 8.850 [get_ports clk]
create_clock -name reg_clk -period 25.0  [get_ports reg_clk]

set_input_delay  -clock clk -reference_pin [get_pins {u_prefix.fft_len[9]$_DFFE_PP0P_/CLK}] -max 3.4 [get_ports {in_data[0]}]
set_input_delay  -clock clk -reference_pin [get_pins {u_prefix.fft_len[9]$_DFFE_PP0P_/CLK}] -min 0.0 [get_ports {in_data[0]}]
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK}] -max 10.0 [get_ports reg_wr]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK}] -max 10.0 [get_ports {reg_rdata[0]}]
