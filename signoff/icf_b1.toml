# ===========================================================================
# icf_b1.toml  -  sign-off configuration of revision B1 at 8.511 ns
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml"]
design  = "build/fix/src/design.json"

# Revision B1 is the base's revision B with the error counter fix in metal
# only, as in revision A1. The folders can be pointed at trial builds with
# -D flow=FOLDER -D revb=FOLDER -D fix=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/flow"
revb  = "build/revb"
fix   = "build/fix"

[files]
synth = "$fix/synth/icf.v"
def   = "$fix/b1/icf.def"
gds   = "$fix/b1/icf.gds"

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
# Frozen since the base
# ---------------------------------------------------------------------------

[frozen]
start  = "$revb/final/icf.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B1 is a metal-only fix of the base's revision B on its spare cells"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.511

# Revision B's cap on the cells that the rounds touch, 5% of the base's
# 52,473 standard cells without fill and diodes. The fix touches none.
[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 2623

[[goal]]
figure = "power_mw"
max    = 36.4
