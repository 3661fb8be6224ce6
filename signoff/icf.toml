# ===========================================================================
# icf.toml  -  sign-off configuration of the icf block
# ===========================================================================

include = "signoff/icf.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/icf.v"
odb   = "build/flow/route/icf.def"
gds   = "build/flow/final/icf.gds"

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
# Scan
# ---------------------------------------------------------------------------

# The scan ports carry no data in func, where scan_en is held at 0, but the
# flops' scan inputs are still timed there. They get a budget of 30% of the
# clock so that no endpoint is left unconstrained.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chained after the floorplan and global placement"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
