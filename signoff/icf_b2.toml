# ===========================================================================
# icf_b2.toml  -  sign-off configuration of revision B2 at 8.511 ns
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml"]
design  = "build/a2/src/design.json"

# Revision B2 is revision A2's database at revision B's period, as B1 is
# A1's. The folders can be pointed at trial builds with -D fix=FOLDER
# -D a2=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/flow"
fix   = "build/fix"
a2    = "build/a2"

[files]
synth = "$a2/synth/icf.v"
def   = "$a2/final/icf.def"
gds   = "$a2/final/icf.gds"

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
# Frozen since revision B1
# ---------------------------------------------------------------------------

# Every A1 cell keeps its master, place and orientation. The patch's new
# cells stand in free sites, and the grid's TopMetal1 and its vias stay.
[frozen]
start  = "$fix/b1/icf.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision B2 is revision A2's database, a functional ECO on the layout of A1 and B1"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.511

# One ECO round: 2% of A1's 52,473 standard cells without fill and diodes
[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed"
max    = 1049

[[goal]]
figure = "cells_kept_in_place"
value  = "cells_moved + cells_resized"
max    = 0

[[goal]]
figure = "power_mw"
max    = 36.4
