# ===========================================================================
# icf_b3.toml  -  sign-off configuration of revision B3 at 8.511 ns
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml",
           "signoff/icf.step_resets.toml"]
design  = "build/a3/src/design.json"

# Revision B3 is revision A3's routed block after the timing ECO rounds, as
# revision B is revision A's. The folders can be pointed at trial builds
# with -D flow=FOLDER -D reva=FOLDER -D revb=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/a3/flow"
reva  = "build/a3/flow/final"
revb  = "build/a3/revb"

[files]
synth = "$flow/synth/icf.v"
def   = "$revb/final/icf.def"
gds   = "$revb/final/icf.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/icf_func.sdc"]
vars = { CLK_PERIOD = "8.511" }

[[mode]]
name = "shift"
sdc  = ["constraints/icf_shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload runs clk at the revision B period (8.512 ns on the bench's
# 1 ps grid).
[power]
mode     = "func"
workload = "test=workload +period_ns=8.511"

# ---------------------------------------------------------------------------
# Frozen since revision A3
# ---------------------------------------------------------------------------

# Only sizes and buffers may change. TopMetal1 and its vias carry the grid
# alone. The grid on Metal1 to Metal5 shares its layers with signals and is
# compared by make a3-check-supply-frozen.
[frozen]
start  = "$reva/icf.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B3 is a timing ECO of revision A3's routed block after netlist freeze"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.511

# Cells that the rounds add, remove, resize or move, at most 5% of revision
# A3's 53,124 standard cells without fill and diodes (2,656). The 2% of a
# single round is held by the round itself.
[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2656

# The power goal of revision B
[[goal]]
figure = "power_mw"
max    = 36.4
