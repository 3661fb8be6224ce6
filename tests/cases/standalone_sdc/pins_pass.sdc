# ===========================================================================
# pins_pass.sdc  -  port delays with the reference pins of project.txt
# ===========================================================================

create_clock -name clk     -period 8.850 [get_ports clk]
create_clock -name reg_clk -period 25.0  [get_ports reg_clk]

set_input_delay  -clock clk -reference_pin [get_pins {u_predictor.delay[32]$_DFFE_PP0P_/CLK}] -max 3.4 [get_ports {in_data[0]}]
set_input_delay  -clock clk -reference_pin [get_pins {u_predictor.delay[32]$_DFFE_PP0P_/CLK}] -min 0.0 [get_ports {in_data[0]}]
set_input_delay  -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK}] -max 10.0 [get_ports reg_wr]
set_output_delay -clock reg_clk -reference_pin [get_pins {u_reg_port.reg_rdata[10]$_DFFE_PP0P_/CLK}] -max 10.0 [get_ports {reg_rdata[0]}]
