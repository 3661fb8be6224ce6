# ===========================================================================
# queue_proof.ys  -  k-induction of the queue hold proof
# ===========================================================================

# Read by the make rule after the sources, with icf_queue_proof on top.

hierarchy -check -top icf_queue_proof
proc
flatten
memory -nomap
memory_map
opt_clean
async2sync
dffunmap
stat

# Registers start at their reset values, all zero. A proof that needs more
# than 40 steps counts as undecided, which fails. A counterexample shows
# every property at every step.
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 40 -timeout 300 -verify \
    -show-inputs -show hold_room_ok,hold_filled_ok,hold_count_ok,write_order_ok,read_cycle_ok \
    -show u_queue.hold_valid -dump_vcd queue_proof.vcd icf_queue_proof
