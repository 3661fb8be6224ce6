# ===========================================================================
# icf_a2.toml  -  sign-off configuration of revision A2
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml",
           "signoff/icf_a2.frozen.toml"]
design  = "build/a2/src/design.json"

# Revision A2 is revision A1 with the weight readback, made as a functional
# ECO on A1's routed database. The design file is the patched copy of the
# fixed sources, so the bench and the rtl check read A2's RTL. The folders
# can be pointed at trial builds with -D fix=FOLDER -D a2=FOLDER.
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

[[mode]]
name = "shift"
sdc  = ["constraints/icf_shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

# ---------------------------------------------------------------------------
# Frozen since revision A1
# ---------------------------------------------------------------------------

# The frozen table is generated from the patch (flow/a2_eco.mk), and the
# built copy must equal the committed one.
[[rebuilt]]
committed = "signoff/icf_a2.frozen.toml"
built     = "$a2/frozen/icf_a2.frozen.toml"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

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
max    = 35.0
