# ===========================================================================
# m8.mk  -  layout settings of the eight-macro derivative icf_m8
# ===========================================================================

# Read after flow/config.mk when make runs with DERIVATIVE=m8. Only what
# differs from the base is set here.

M8          ?= build/m8
FLOW         = $(M8)/flow
DESIGN_FILE  = $(M8)/src/design.json
FLOW_CONFIG  = flow/config.mk flow/m8.mk flow/m8_macros.mk
CHECKS       = $(M8)/checks
FEEDS_FILE   = signoff/icf_m8.feeds.toml

# Sign-off at 8.850 ns, and the bench and its coverage in CI
SIGNOFF_CONFIG    = icf_m8
SIGNOFF_CI_CHECKS = lock,design,bench,coverage

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

include flow/m8_macros.mk

MACROS = $(M8_MACROS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Each probe buffer is one 1024x32 and one 512x32 bank.
export PROBE_BANKS      = 4
export PROBE_SOUTH_BANK = RM_IHPSG13_1P_1024x32_c2_bm_bist
export CELL_GROWTH      = 1.125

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
# Clock tree
# ---------------------------------------------------------------------------

# Every probe bank's branch starts at the output of the probe clock gate,
# and the gate takes its clock three levels higher up, as in the 140 MHz
# grade, so that the 1024x32 reads lead their capture registers by more.
# Two delay buffers bring the gate's own tree back to 0.092 ns before its
# old arrival and a third would make it later, so the tolerance is 0.10 ns.
# The registers behind the gate are then clocked a little earlier, never
# later. In the placed trials the least 1024x32 lead at the slow corner was
# 0.610 ns with the branches alone and 0.807 ns lifted; one or two levels
# left the tree 0.095 and 0.075 ns early.
export SRAM_GATE_BRANCH          = u_probe.*
export SRAM_GATE_LIFT            = 3
export SRAM_GATE_LIFT_TOLERANCE  = 0.10

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare output stays reachable for a metal fix, as in the other
# derivatives.
export SPARE_OUTPUT_KEEPOUT = Metal2 0.05
