# ===========================================================================
# icf_a1.toml  -  sign-off configuration of revision A1
# ===========================================================================

include = ["signoff/icf.limits.toml", "signoff/icf.feeds.toml", "signoff/icf.common.toml", "signoff/icf.async_resets.toml"]
design  = "build/fix/src/design.json"

# Revision A1 is the base's routed revision A with the error counter fix in
# metal only. The design file is the patched copy of the sources, so the
# bench and the rtl check read the fixed RTL. The folders can be pointed at
# trial builds with -D flow=FOLDER -D fix=FOLDER.
[vars]
feeds = "signoff/icf.feeds.toml"
flow  = "build/flow"
fix   = "build/fix"

[files]
synth = "$fix/synth/icf.v"
def   = "$fix/a1/icf.def"
gds   = "$fix/a1/icf.gds"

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
# Frozen since the base
# ---------------------------------------------------------------------------

# The same cells in the same places, fill included, and the grid's
# TopMetal1 and its vias. Only Metal1 to Metal5 and their vias may change.
[frozen]
start  = "$flow/final/icf.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision A1 is a metal-only fix of the base's routed revision A on its spare cells"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 35.0
