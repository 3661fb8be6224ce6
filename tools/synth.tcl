# ===========================================================================
# synth.tcl  -  gatesyn synthesis of the icf block
# ===========================================================================

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set out_dir  $::env(SYNTH_DIR)
set top      $::env(DESIGN_TOP)
set taps     $::env(SYNTH_TAPS)

set_thread_count $::env(SYNTH_THREADS)

read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Scan flip-flops come in at the scan step.
set_dont_use "$::env(DONT_USE_CELLS) sg13g2_sdf*"

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# Registers keep their names and are never merged or inverted, so that the
# sign-off RTL check can pair them one to one with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter TAPS=$taps {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
if {$::env(CLOCK_GATES)} {
    read_sdc $::env(CLOCK_GATE_SDC)
}

# The clock gates are instantiated through their wrapper and stay as written.
set_dont_touch [get_cells -hierarchical *u_cell*]

# Inferred clock gates on enable registers, when the build asks for them.
# Registers at the ports stay on the ungated tree.
if {$::env(CLOCK_GATES)} {
    set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
        -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS) \
        -except $::env(CLOCK_GATE_EXCEPT)
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file delete -force $out_dir/hints $out_dir/registers.tsv
synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/$top.v
report_results
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.rpt

# The proof of a gated netlist needs the hints of its own run.
if {$::env(CLOCK_GATES)} {
    write_hints $out_dir/hints
    write_register_record $out_dir/registers.tsv
}
