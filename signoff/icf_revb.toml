# ===========================================================================
# icf_revb.toml  -  sign-off configuration of revision B at 8.511 ns
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml"]
design  = "design.json"

# Revision B is revision A's routed block after the ECO rounds. Both
# folders can be pointed at trial builds with -D reva=FOLDER -D revb=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/flow"
reva  = "build/flow/final"
revb  = "build/revb"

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
# Frozen since revision A
# ---------------------------------------------------------------------------

# Only sizes and buffers may change. TopMetal1 and its vias carry the grid
# alone. The grid on Metal1 to Metal5 shares its layers with signals and is
# compared by make check-supply-frozen.
[frozen]
start  = "$reva/icf.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B is a timing ECO of revision A's routed block after netlist freeze"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.511

# Cells that the rounds add, remove, resize or move, at most 5% of revision
# A's 52,473 standard cells without fill and diodes (2,623). The frozen figures leave
# out fill and antenna diodes, as the cap does, but count a cell that is
# resized and moved twice, so the goal is never looser than the cap. The 2%
# of a single round (1,049) is held by the round itself.
[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2623

# Revision A's goal of 35.0 mW at 8.850 ns, at the same energy per cycle
# (309.8 pJ) and 8.511 ns, about 20% below release 1.0's 45.6 mW here.
[[goal]]
figure = "power_mw"
max    = 36.4
