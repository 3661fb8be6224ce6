# ===========================================================================
# timing_reported.tcl  -  stage end checks without timing misses
# ===========================================================================

# Before the clock tree, setup, hold and limit misses are reported by the
# stage and do not end it. Placement, clocks and constraints still do.
check_run {placement clocked timed}
