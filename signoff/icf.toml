# ===========================================================================
# icf.toml  -  sign-off configuration of the icf block
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml"]
design  = "design.json"

# The layout folder can be pointed at a trial build with -D flow=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/flow"

[files]
synth = "$flow/synth/icf.v"
def   = "$flow/final/icf.def"
gds   = "$flow/final/icf.gds"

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
# Goals
# ---------------------------------------------------------------------------

# Release 1.1 draws 20% less than release 1.0's 43.9 mW on the workload.
[[goal]]
figure = "power_mw"
max    = 35.0
