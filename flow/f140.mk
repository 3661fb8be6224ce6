# ===========================================================================
# f140.mk  -  layout settings of the 140 MHz grade icf_f140
# ===========================================================================

# Read after flow/config.mk when make runs with DERIVATIVE=f140. Only what
# differs from the base is set here. The grade is the fixed RTL of
# revisions A1 and B1 at 8 taps, laid out again for clk at 7.142 ns in the
# base's outline.

F140        ?= build/f140
FLOW         = $(F140)/flow
DESIGN_FILE  = $(F140)/src/design.json
FLOW_CONFIG  = flow/config.mk flow/f140.mk
CHECKS       = $(F140)/checks

# The base's grid, so the base's feed points, which sign-off compares with
# those of the grade's own layout.
FEEDS_FILE   = signoff/icf.feeds.toml

# Sign-off at 7.142 ns, and the bench's checks alone in CI
SIGNOFF_CONFIG    = icf_f140
SIGNOFF_CI_CHECKS = lock,design,bench

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Synthesis, placement, the tree, repair and routing all target 7.142 ns
# with 3% of it as setup uncertainty, as the grade's locked limits do. The
# setup margin covers the step from placement to extracted wires. There is
# no revision B step: its period is the grade's own.
export CLK_PERIOD            = 7.142
export CLK_SETUP_UNCERTAINTY = 0.2143
export REVISION_B_PERIOD     = 7.142
export SETUP_MARGIN          = 0.05
PERIODS                      = 7.142

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The base's die, 2,540.16 x 1,270.08 um, so that the same scripts give the
# base's core, macro places, channels, pins, grid and feed points.
export FIXED_DIE_HEIGHT = 1270.08

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The 512x32 banks' branches start at the output of the probe clock gate,
# not below the first buffer of its tree, and the gate takes its clock
# three levels higher up, from the output of the tree's root buffer. Its
# own tree gets buffers in front until it is clocked as before, so the
# banks lead the registers that capture their read data by more and those
# registers are not clocked later. With the branches alone the least lead
# at the slow corner was 0.553 ns in the placed trial; lifted two levels
# 0.752 ns with the capture registers 0.039 ns later than before, three
# levels 0.752 ns with them 0.049 ns earlier.
# The delay buffers bring the gate's own tree back to 0.094 ns before its
# old arrival in run R41, and one more would make it later, so the
# tolerance is 0.10 ns, as in icf_m8. The registers behind the gate are
# then clocked a little earlier, never later.
export SRAM_GATE_BRANCH          = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_GATE_LIFT            = 3
export SRAM_GATE_LIFT_TOLERANCE  = 0.10

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Every spare output stays reachable for a metal fix, as in the derivative.
export SPARE_OUTPUT_KEEPOUT = Metal2 0.05
