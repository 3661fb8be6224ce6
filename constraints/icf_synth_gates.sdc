# ===========================================================================
# icf_synth_gates.sdc  -  synthesis additions for inferred clock gates
# ===========================================================================

# Synthesis puts no clock gate on an enable that is read from registers
# whose asynchronous clear is untimed or under a timing exception. Every
# clear of the core comes from the reset synchronizer, whose bypass reads
# rst_n and scan_mode, so both are timed as plain inputs here. Layout and
# sign-off keep the exceptions of the functional constraints.

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

unset_path_exceptions -from [get_ports {rst_n reg_rst_n}]

# ---------------------------------------------------------------------------
# Test mode input
# ---------------------------------------------------------------------------

# Case analysis still holds scan_mode at 0 on every timed path.
set_input_delay -clock clk 0.0 [get_ports scan_mode]
