# ===========================================================================
# icf.async_resets.toml  -  reset crossings, asserted asynchronously
# ===========================================================================

# The base, revisions A1 to B2 and the derivatives of releases 1.3 to 1.6
# clear each domain as its reset pin falls.

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta", "u_core_reset.stable"]
modes  = ["func"]
reason = "the core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_port_reset.meta", "u_port_reset.stable"]
modes  = ["func"]
reason = "the register port reset, asserted asynchronously and released through its synchronizer"
