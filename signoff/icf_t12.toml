# ===========================================================================
# icf_t12.toml  -  sign-off configuration of the 12-tap derivative
# ===========================================================================

include = ["signoff/icf_t12.limits.toml", "signoff/icf_t12.feeds.toml", "signoff/icf.common.toml", "signoff/icf.step_resets.toml"]
design  = "build/t12/src/design.json"

# The design file is the copy of the fixed sources at 12 taps with the
# patch of the resets that make t12-src writes. The layout folder can be pointed at a trial build with
# -D flow=FOLDER.
[vars]
feeds = "signoff/icf_t12.feeds.toml"
flow  = "build/t12/flow"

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
