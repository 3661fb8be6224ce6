# ===========================================================================
# icf_a3.core_reset.toml  -  core reset crossings of revisions A3 and B3
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_reset.meta"]
modes  = ["func"]
reason = "the core reset, sampled by its two stages as it falls and as it rises, so the clk domain clears in step with clk"

# The record of a take must not be set once rst_n has fallen. Where rst_n
# falls at the edge it settles either way, and both outcomes are whole,
# because the read data and the take's effects follow the synchronized reset
# (specification, section 18.2).
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_reg_port.taken"]
modes  = ["func"]
reason = "the record of a register access taken, which settles either way where rst_n falls at the edge; both outcomes are documented"
