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
proc mark_bare_output {name} {
    [[[$::block findInst $name] findITerm X] getNet] setSigType CLOCK
}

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

# A net of more than a leaf cluster gets one buffer for each group of
# sinks, taken in order along the row, so that no buffer drives more than
# the fanout limit.
set index 0
foreach name $bare_nets {
    set sinks {}
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y [$iterm getName]]
        }
    }
    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set pins {}
        foreach sink [lrange $sinks $first [expr {$first + $size - 1}]] {
            lappend pins [lindex $sink 2]
        }
        insert_buffer -load_pins $pins -buffer_cell $::env(CTS_BARE_BUFFER) \
            -buffer_name clkbuf_bare_$index -net_name clknet_bare_$index
        mark_bare_output clkbuf_bare_$index
        incr index
    }
    puts "cts: clock net $name, left without a tree, buffered in $groups groups of [llength $sinks] sinks"
}
puts "cts: [llength $bare_nets] clock nets buffered after the tree, $index buffers"

# ---------------------------------------------------------------------------
# SRAM clock branches
# ---------------------------------------------------------------------------

# The tree clocks each SRAM together with the registers that launch into it,
# so every address and data pin waited for the SRAM's hold time behind a
# delay cell. Each SRAM is taken off its leaf and driven by a branch of its
# own from the top of its tree: one root buffer on the output of the top
# tree buffer, then a chain of buffers to the macro. The branches run
# without the tree's balancing delay, so the SRAMs are clocked ahead of
# their registers, and the wide spacing keeps the chains short.
set branch_buffer  sg13g2_buf_8
set branch_spacing 550

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Output net of the first tree buffer below the clock port or clock gate,
# or with at_gate set, the clock gate's own output net where a gate drives
# the tree.
proc tree_top {net {at_gate 0}} {
    while 1 {
        set upper [[input_of [[driver_of $net] getInst]] getNet]
        set driver [driver_of $upper]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} {
            if {$at_gate && $driver ne ""} {
                return $upper
            }
            return $net
        }
        set net $upper
    }
}

# Tree buffers left without loads, from a net upwards
proc prune_tree {net} {
    while {[llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} return
        set inst [$driver getInst]
        set upper [[input_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upper
    }
}

proc mark_clock_output {buffer} {
    [[[$::block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
}

# Clock pins of each SRAM, grouped by the top of their tree. The macros
# that SRAM_GATE_BRANCH names, by master or by an instance pattern, start
# at their clock gate's output, one tree buffer earlier.
set gate_branch_patterns {}
if {[info exists ::env(SRAM_GATE_BRANCH)]} {
    set gate_branch_patterns $::env(SRAM_GATE_BRANCH)
}

proc on_gate_branch {inst} {
    foreach pattern $::gate_branch_patterns {
        if {[[$inst getMaster] getName] eq $pattern || [string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

lassign [macro_input_pins] macro_clock_pins
set branches [dict create]
foreach pin $macro_clock_pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set at_gate [on_gate_branch [$iterm getInst]]
    set top [[tree_top [$iterm getNet] $at_gate] getName]
    dict lappend branches $top [list [[$iterm getInst] getName] [get_full_name $pin]]
}

set index 0
set branch 0
dict for {top_name entries} $branches {
    set top [$block findNet $top_name]
    set macros [dict create]
    foreach entry $entries {
        lassign $entry macro pin_name
        set iterm [$block findITerm $pin_name]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $top
        prune_tree $old
        dict lappend macros $macro $pin_name
    }

    set box [[[driver_of $top] getInst] getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set root [insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [concat {*}[dict values $macros]] \
        -location [list $root_x $root_y] -buffer_name sram_clkroot_$index -net_name sram_clknet_root_$index]
    mark_clock_output $root

    dict for {macro loads} $macros {
        lassign [[$block findITerm [lindex $loads 0]] getAvgXY] found pin_x pin_y
        set pin_x [expr {$pin_x / double($dbu)}]
        set pin_y [expr {$pin_y / double($dbu)}]
        set length [expr {abs($pin_x - $root_x) + abs($pin_y - $root_y)}]
        set stages [expr {max(1, int(ceil($length / $branch_spacing)))}]
        for {set stage $stages} {$stage >= 1} {incr stage -1} {
            set share [expr {double($stage) / $stages}]
            set location [list [expr {$root_x + $share * ($pin_x - $root_x)}] \
                               [expr {$root_y + $share * ($pin_y - $root_y)}]]
            set buffer [insert_buffer -buffer_cell $branch_buffer -load_pins $loads -location $location \
                -buffer_name sram_clkbuf_${branch}_$stage -net_name sram_clknet_${branch}_$stage]
            mark_clock_output $buffer
            set loads [list [get_full_name $buffer]/A]
        }
        puts [format "cts: SRAM clock branch from %s to %s, %.0f um, %d buffers" $top_name $macro $length $stages]
        incr branch
    }
    incr index
}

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
# Clock gates lifted
# ---------------------------------------------------------------------------

# A clock gate whose output starts SRAM branches may take its clock from
# SRAM_GATE_LIFT tree levels higher up, so that those SRAMs are clocked
# earlier. The gate's own tree keeps its arrival: buffers go in between
# the gate and that tree until its root is clocked no earlier than before,
# less SRAM_GATE_LIFT_TOLERANCE ns, at the slow corner. So the registers
# behind the gate, which capture the SRAMs' read data, are never clocked
# later than before.
proc late_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set delay_buffer sg13g2_buf_8
set lift 0
if {[info exists ::env(SRAM_GATE_LIFT)] && $::env(SRAM_GATE_LIFT) ne ""} {
    set lift $::env(SRAM_GATE_LIFT)
}
set lifted 0
foreach top_name [expr {$lift > 0 ? [dict keys $branches] : {}}] {
    set top [$block findNet $top_name]
    set gate [[driver_of $top] getInst]
    if {[is_tree_cell $gate]} continue

    # The gate's own tree: every load of its output but the SRAM root
    set tree_loads {}
    foreach iterm [$top getITerms] {
        if {[$iterm isInputSignal] && ![string match sram_clkroot_* [[$iterm getInst] getName]]} {
            lappend tree_loads [$iterm getName]
        }
    }
    set before [late_arrival $tree_loads]

    # The gate's clock from higher up the tree
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    set net $old
    for {set level 0} {$level < $lift} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} break
        set net [[input_of [$driver getInst]] getNet]
    }
    $clock_pin disconnect
    $clock_pin connect $net
    prune_tree $old

    # Buffers between the gate and its tree, one at a time, as long as the
    # tree's root stays no later than before. A buffer that would make it
    # later is taken out again.
    set box [$gate getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set loads $tree_loads
    set added 0
    estimate_parasitics -placement
    set after [late_arrival $tree_loads]
    while 1 {
        if {$added >= 12} {
            error "cts: the tree of [$gate getName] is still [format %.3f [expr {$before - $after}]] ns early after 12 buffers"
        }
        set buffer [insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location $location \
            -buffer_name sram_gate_delay_${lifted}_$added -net_name sram_gate_delay_net_${lifted}_$added]
        mark_clock_output $buffer
        estimate_parasitics -placement
        set trial [late_arrival $tree_loads]
        if {$trial > $before} {
            set inst [$block findInst [get_full_name $buffer]]
            set in_net [[$inst findITerm A] getNet]
            set out_net [[$inst findITerm X] getNet]
            foreach iterm [$out_net getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $in_net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            estimate_parasitics -placement
            set after [late_arrival $tree_loads]
            break
        }
        set after $trial
        set loads [list [get_full_name $buffer]/A]
        incr added
    }
    if {$after < $before - $::env(SRAM_GATE_LIFT_TOLERANCE)} {
        error [format "cts: the tree of %s is %.3f ns early, more than the tolerance" [$gate getName] [expr {$before - $after}]]
    }
    puts [format "cts: clock gate %s lifted %d levels to %s, its tree's root at %.3f ns (before %.3f) with %d buffers" \
        [$gate getName] $level [$net getName] $after $before $added]
    incr lifted
}
if {$lifted} {
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

source flow/stage_report.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
