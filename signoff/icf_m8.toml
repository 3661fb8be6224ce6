# ===========================================================================
# icf_m8.toml  -  sign-off configuration of the eight-macro derivative
# ===========================================================================

include = ["signoff/icf_m8.limits.toml", "signoff/icf_m8.feeds.toml", "signoff/icf.common.toml", "signoff/icf.step_resets.toml"]
design  = "build/m8/src/design.json"

# The design file names the copy of the fixed sources with the eight-macro
# patch and the patch of the resets that make m8-src writes. The layout folder can be pointed at a
# trial build with -D flow=FOLDER.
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

# The probe buffers' 1024x32 banks and the single-port prefix buffer and
# queue, beside the macros of icf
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

[[mode]]
name = "shift"
sdc  = ["constraints/icf_shift.sdc"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
