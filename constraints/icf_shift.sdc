# ===========================================================================
# icf_shift.sdc  -  scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The tester drives both clock ports at 25 MHz in shift.
set shift_period 40.0

create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 1.200 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {clk reg_clk}]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift bypasses the reset synchronizers and selects the scan data of every
# flip-flop.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Ports on clk
# ---------------------------------------------------------------------------

# The resets are tester inputs here and reach the flip-flops directly through
# the synchronizer bypass, so they are timed like data.
set core_edge [at_mean_arrival clk]

set core_inputs  [get_ports {rst_n in_valid in_data[*] in_flag_sym in_flag_pfx in_flag_probe out_ready
                             scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_flag_sym out_flag_pfx out_flag_probe
                             scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

set_input_delay  {*}$core_edge -max 12.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 12.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# ---------------------------------------------------------------------------
# Ports on reg_clk
# ---------------------------------------------------------------------------

set port_edge [at_mean_arrival reg_clk]

set port_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0]}]
set port_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]

set_input_delay  {*}$port_edge -max 12.0 $port_inputs
set_input_delay  {*}$port_edge -min 0.0  $port_inputs
set_output_delay {*}$port_edge -max 12.0 $port_outputs
set_output_delay {*}$port_edge -min 0.0  $port_outputs

# ---------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ---------------------------------------------------------------------------

# The tester drives the two clocks from separate channels and no chain
# crosses between them, so the functional crossings keep their functional
# bound of one clk period at revision A.
set crossing_bound 8.850

set request_sync     [get_cells -hierarchical {*u_req_sync.meta*}]
set held_registers   [get_cells -hierarchical {*u_reg_port.hold_addr* *u_reg_port.hold_write* *u_reg_port.hold_wdata*}]
set acknowledge_sync [get_cells -hierarchical {*u_ack_sync.meta*}]
set read_data        [get_cells -hierarchical {*u_reg_port.core_rdata*}]

# Request level into its clk synchronizer, with no hold check between
# unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync $crossing_bound
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Held address, write bit and write data, copied by the core in clk.
set_max_delay -ignore_clock_latency -from $held_registers -to [get_clocks clk] $crossing_bound
set_false_path -hold -from $held_registers -to [get_clocks clk]

# Acknowledge level into its reg_clk synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync $crossing_bound
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data held in clk for the reg_clk read register.
set_max_delay -ignore_clock_latency -from $read_data -to [get_clocks reg_clk] $crossing_bound
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
