# ===========================================================================
# cts.tcl  -  clock trees of clk and reg_clk
# ===========================================================================

source flow/corners.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so it bounds the leaf
# clusters. The tool's own arguments bound the skew, so that the builder
# does not trade skew for slack and move the port registers away from the
# mean arrival that the port budgets count from.
clock_tree_synthesis \
    -root_buf                 $::env(CTS_ROOT_BUFFER) \
    -buf_list                 $::env(CTS_BUFFERS) \
    -sink_clustering_size     $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    {*}$::env(CTS_TOOL_ARGS)

# ---------------------------------------------------------------------------
# Clock nets left without a tree
# ---------------------------------------------------------------------------

# The builder may leave a net of a few sinks on its driver, a port or a
# clock gate. Such a net gets one buffer so that every sink sits behind the
# tree.
proc is_tree_cell {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

set sinks [all_registers -clock_pins]
set bare_nets {}
foreach pin $sinks {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver_inst ""
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver_inst [$candidate getInst]
        }
    }
    if {$driver_inst ne "" && [is_tree_cell $driver_inst]} continue
    if {[lsearch -exact $bare_nets [$net getName]] < 0} {
        lappend bare_nets [$net getName]
    }
}

set index 0
foreach name $bare_nets {
    set loads [llength [[$block findNet $name] getITerms]]
    if {$loads > $::env(CTS_CLUSTER_SIZE)} {
        puts "cts: warning, clock net $name drives $loads pins without a tree"
    }
    puts "cts: buffering clock net $name, left without a tree"
    insert_buffer -net $name -buffer_cell $::env(CTS_BARE_BUFFER) \
        -buffer_name clkbuf_bare_$index -net_name clknet_bare_$index
    incr index
}
puts "cts: [llength $bare_nets] clock nets buffered after the tree"

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Constraints against the tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

source flow/stage_report.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
