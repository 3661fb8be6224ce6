# ===========================================================================
# icf_b2.toml  -  sign-off configuration of revision B2 at 8.511 ns
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml",
           "signoff/icf_b2.frozen.toml"]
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

# The frozen table is generated from the patch (flow/a2_eco.mk), and the
# built copy must equal the committed one.
[[rebuilt]]
committed = "signoff/icf_b2.frozen.toml"
built     = "$a2/frozen/icf_b2.frozen.toml"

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
