# ===========================================================================
# t12.mk  -  layout settings of the 12-tap derivative icf_t12
# ===========================================================================

# Read after flow/config.mk when make runs with DERIVATIVE=t12. Only what
# differs from the base is set here.

T12         ?= build/t12
FLOW         = $(T12)/flow
DESIGN_FILE  = $(T12)/src/design.json
FLOW_CONFIG  = flow/config.mk flow/t12.mk
CHECKS       = $(T12)/checks
FEEDS_FILE   = signoff/icf_t12.feeds.toml

# Sign-off at 8.850 ns, and the bench's checks alone in CI
SIGNOFF_CONFIG    = icf_t12
SIGNOFF_CI_CHECKS = lock,design,bench

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_TAPS = 12

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Routing grew the scan-swapped area by 13.0% at 12 taps, in a first
# trial with the base's growth of 12.5%.
export CELL_GROWTH = 1.130

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# The derivative is placed, repaired, given its tree and routed at the
# later clock plan's period, with the uncertainty of the constraints. The
# setup margin covers the step from placement to extracted wires.
export CLK_PERIOD        = 8.511
export REVISION_B_PERIOD = 8.511
export SETUP_MARGIN      = 0.05

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare output stays reachable for a metal fix: Metal2 over the
# pin's largest shape, where the router would enter it, is kept clear with
# 0.05 um to spare.
export SPARE_OUTPUT_KEEPOUT = Metal2 0.05
