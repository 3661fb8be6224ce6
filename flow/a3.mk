# ===========================================================================
# a3.mk  -  layout settings of revisions A3 and B3
# ===========================================================================

# Read after flow/config.mk when make runs with DERIVATIVE=a3. Only what
# differs from the base is set here. Revisions A3 and B3 are the sources of
# revisions A2 and B2 with the core reset asserted in step with clk, laid
# out again in the base's outline and signed off at both periods from one
# database.

A3          ?= build/a3
FLOW         = $(A3)/flow
DESIGN_FILE  = $(A3)/src/design.json
FLOW_CONFIG  = flow/config.mk flow/a3.mk
CHECKS       = $(A3)/checks

# Revision B3 is round 1 of the timing ECO rounds on A3's routed database.
REVB         = $(A3)/revb

# The base's grid, so the base's feed points
FEEDS_FILE   = signoff/icf.feeds.toml

# Sign-off at 8.850 ns, and the bench with its coverage and mutants in CI
SIGNOFF_CONFIG    = icf_a3
SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The base's die, 2,540.16 x 1,270.08 um, so that the same scripts give the
# base's core, macro places, channels, pins, grid and feed points, and the
# block keeps its place at the chip top.
export FIXED_DIE_HEIGHT = 1270.08

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare output stays reachable for a metal fix, as in the derivatives.
export SPARE_OUTPUT_KEEPOUT = Metal2 0.05
