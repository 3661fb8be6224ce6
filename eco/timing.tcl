# ===========================================================================
# timing.tcl  -  timing of a round's output on its own extraction
# ===========================================================================

source eco/common.tcl

record_timing after

set_mode func
figure clk_period_ns [format %.3f [get_property [get_clocks clk] period]]

write_figures $::env(STAGE_DIR)/figures.txt a
