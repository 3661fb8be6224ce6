# ===========================================================================
# icf_m8_b.toml  -  sign-off of the eight-macro derivative at 8.511 ns
# ===========================================================================

include = ["signoff/icf_m8.limits.toml", "signoff/icf_m8.feeds.toml", "signoff/icf.common.toml", "signoff/icf.step_resets.toml"]
design  = "build/m8/src/design.json"

# The derivative's database of icf_m8.toml, timed at the later clock
# plan's period. The layout folder can be pointed at a trial build with
# -D flow=FOLDER.
[vars]
feeds = "signoff/icf_m8.feeds.toml"
flow  = "build/m8/flow"

[files]
synth = "$flow/synth/icf.v"
def   = "$flow/final/icf.def"
gds   = "$flow/final/icf.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# The workload runs clk at 8.511 ns (8.512 ns on the bench's 1 ps grid).
[power]
mode     = "func"
workload = "test=workload +period_ns=8.511"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 8.511
