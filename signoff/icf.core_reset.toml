# ===========================================================================
# icf.core_reset.toml  -  core reset crossing, asserted asynchronously
# ===========================================================================

# Every design but revisions A3 and B3 clears the clk domain as rst_n falls.

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.stable"]
modes  = ["func"]
reason = "the core reset, asserted asynchronously and released through its synchronizer"
