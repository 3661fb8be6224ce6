# ===========================================================================
# icf_f140.toml  -  sign-off configuration of the 140 MHz grade
# ===========================================================================

# The grade's locked limits hold the budgets of icf with clk at 7.142 ns
# and 0.2143 ns of setup uncertainty, the tap count, the update bound, the
# power goal and the die area of icf. The grade has the base's grid, so
# the base's feed points.
include = ["signoff/icf_f140.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.step_resets.toml"]
design  = "build/f140/src/design.json"

# The design file names the fixed sources with the patch of the resets that
# make resets-src writes, with clk at 7.142 ns; make f140-src writes it. The layout folder can be
# pointed at a trial build with -D flow=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/f140/flow"

[files]
synth = "$flow/synth/icf.v"
def   = "$flow/final/icf.def"
gds   = "$flow/final/icf.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# The functional constraints take the grade's period and its 3% of setup
# uncertainty from these variables.
[[mode]]
name = "func"
sdc  = ["constraints/icf_func.sdc"]
vars = { CLK_PERIOD = "7.142", CLK_SETUP_UNCERTAINTY = "0.2143" }

[[mode]]
name = "shift"
sdc  = ["constraints/icf_shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The workload at the grade's period; the goal stands in the locked limits.
[power]
mode     = "func"
workload = "test=workload +period_ns=7.142"
