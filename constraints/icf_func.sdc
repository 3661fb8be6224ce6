# ===========================================================================
# icf_func.sdc  -  functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Revision B times the same file at 8.511 ns (CLK_PERIOD=8.511). The setup
# uncertainty stays at 3% of the revision A period in both revisions. The
# 140 MHz grade icf_f140 times it at 7.142 ns with 3% of its own period,
# 0.2143 ns (CLK_PERIOD=7.142, CLK_SETUP_UNCERTAINTY=0.2143).
if {[info exists ::env(CLK_PERIOD)]} {
    set clk_period $::env(CLK_PERIOD)
} else {
    set clk_period 8.850
}
if {[info exists ::env(CLK_SETUP_UNCERTAINTY)]} {
    set clk_setup_uncertainty $::env(CLK_SETUP_UNCERTAINTY)
} else {
    set clk_setup_uncertainty 0.2655
}
set reg_clk_period 25.0

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.750  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.050  [get_clocks {clk reg_clk}]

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

# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Sample streams (clk)
# ---------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set sample_inputs  [get_ports {in_valid in_data[*] out_ready}]
set flag_inputs    [get_ports {in_flag_sym in_flag_pfx in_flag_probe}]
set sample_outputs [get_ports {in_ready out_valid out_data[*] out_flag_sym out_flag_pfx out_flag_probe}]

set_input_delay  {*}$core_edge -max 3.4 $sample_inputs
set_input_delay  {*}$core_edge -min 0.0 $sample_inputs
set_input_delay  {*}$core_edge -max 4.2 $flag_inputs
set_input_delay  {*}$core_edge -min 0.0 $flag_inputs
set_output_delay {*}$core_edge -max 3.4 $sample_outputs
set_output_delay {*}$core_edge -min 0.0 $sample_outputs

# ---------------------------------------------------------------------------
# Register port (reg_clk)
# ---------------------------------------------------------------------------

set port_edge [at_mean_arrival reg_clk]

set port_inputs  [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$port_edge -max 11.0 $port_inputs
set_input_delay  {*}$port_edge -min 0.0  $port_inputs
set_output_delay {*}$port_edge -max 11.0 $port_outputs
set_output_delay {*}$port_edge -min 0.0  $port_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chain 0 runs on reg_clk and chains 1 to 7 on clk. In this mode the ports
# keep the share of the period that the shift budget gives them (12 of 40 ns).
set scan_share 0.3

set_input_delay  {*}$port_edge -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_in[0]}]
set_input_delay  {*}$port_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$port_edge -max [expr {$scan_share * $reg_clk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$port_edge -min 0.0 [get_ports {scan_out[0]}]

set_input_delay  {*}$core_edge -max [expr {$scan_share * $clk_period}] [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set_output_delay {*}$core_edge -max [expr {$scan_share * $clk_period}] [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset pin is asynchronous, bounded to one period of the clock that
# it resets, with no hold check. In the base's RTL a pin clears its domain as
# it falls and is released through a two-stage synchronizer. Where both
# resets are in step with their clocks, a pin reaches the synchronizer's
# first stage, one register that samples it as it arrives and the gates of
# its domain's handshake outputs. The core reset has no port budget and is
# timed from its pin.
set_input_delay {*}$core_edge 0.0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]

# Same reasoning for the register port reset, bounded by one reg_clk period.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_clk_period
set_false_path -hold -from [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Crossings between reg_clk and clk
# ---------------------------------------------------------------------------

set request_sync     [get_cells -hierarchical {*u_req_sync.meta*}]
set held_registers   [get_cells -hierarchical {*u_reg_port.hold_addr* *u_reg_port.hold_write* *u_reg_port.hold_wdata*}]
set acknowledge_sync [get_cells -hierarchical {*u_ack_sync.meta*}]
set read_data        [get_cells -hierarchical {*u_reg_port.core_rdata*}]

# The request level enters the core through a two-flop synchronizer. Its
# path is bounded below one clk period so that the first stage sees a clean
# level, and its hold check has no meaning between unrelated clocks.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Address, write bit and write data are loaded when a request starts and
# stay still until the request has crossed, at least two clk edges later.
# The core copies them in the cycle that it sees the synchronized request,
# so one clk period bounds their paths.
set_max_delay -ignore_clock_latency -from $held_registers -to [get_clocks clk] $clk_period
set_false_path -hold -from $held_registers -to [get_clocks clk]

# The acknowledge level returns through a two-flop synchronizer in reg_clk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync $reg_clk_period
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# Read data is loaded in clk before the acknowledge rises and is sampled in
# reg_clk only after the synchronized acknowledge, two reg_clk edges later.
# One clk period bounds the path, well inside that margin.
set_max_delay -ignore_clock_latency -from $read_data -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
