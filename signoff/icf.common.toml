# ===========================================================================
# icf.common.toml  -  sign-off settings shared by both revisions
# ===========================================================================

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
# Power
# ---------------------------------------------------------------------------

# The feed points of the feeds file are where the top's TopMetal2 straps
# cross the block's TopMetal1 supply pins. Each revision runs the
# workload at its own period, so [power] stands in its configuration.
[[rebuilt]]
committed = "$feeds"
built     = "$flow/feeds.toml"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.req_held", "u_reg_port.taken"]
reason = "the request level into clk and the acknowledge level back into reg_clk, two stages each"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_wdata", "u_reg_port.hold_write", "u_reg_port.hold_addr"]
reason = "held in reg_clk for the whole request and copied in clk only when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "held in clk until the request falls and loaded in reg_clk only when the synchronized acknowledge rises"
