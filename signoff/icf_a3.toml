# ===========================================================================
# icf_a3.toml  -  sign-off configuration of revision A3
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.step_resets.toml"]
design  = "build/a3/src/design.json"

# Revision A3 is the RTL of revision A2 with both resets asserted in step
# with their clocks, laid out again in the base's outline. make a3-src writes
# the design file. The layout folder can be pointed at a trial build with
# -D flow=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/a3/flow"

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

# The power goal of revision A
[[goal]]
figure = "power_mw"
max    = 35.0
