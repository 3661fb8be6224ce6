# ===========================================================================
# icf.step_resets.toml  -  reset crossings, asserted in step with the clocks
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_reset.meta"]
modes  = ["func"]
reason = "the core reset, sampled by its two stages as it falls and as it rises, so the clk domain clears in step with clk"

[[crossing]]
scheme = "synchroniser"
from   = ["reg_rst_n"]
to     = ["u_port_reset.meta"]
modes  = ["func"]
reason = "the register port reset, sampled by its two stages as it falls and as it rises, so the reg_clk domain clears in step with reg_clk"

# Nothing may be acknowledged once rst_n has fallen, or sent to the core
# once reg_rst_n has fallen. Where the pin falls at the edge the register
# settles either way, and both outcomes are whole, because the data that
# the take or the request carries was loaded by logic that follows the
# synchronized resets (specification, section 18.2).
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reg_port.taken"]
modes  = ["func"]
reason = "the record of a register access taken, which settles either way where rst_n falls at the edge; both outcomes are documented"

[[crossing]]
scheme = "other"
from   = ["reg_rst_n"]
to     = ["u_reg_port.req_held"]
modes  = ["func"]
reason = "the register request sent to the core, which settles either way where reg_rst_n falls at the edge; both outcomes are documented"
