# ===========================================================================
# a2_repair.tcl  -  design rules, setup and hold of the A2 patch
# ===========================================================================

set ::clock_tree_built 1
source flow/corners.tcl
source eco/a2_common.tcl

estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# The patch's cells carry the prefix or are new registers. Every other cell
# and every net that no patch pin touches is kept as it stands.
set file [open $::env(ECO_REGISTERS)]
set registers [regexp -all -inline {\S+} [read $file]]
close $file
set patch_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
    if {[string match $::env(ECO_PREFIX)* [$inst getName]] || [string map {\\[ [ \\] ]} [$inst getName]] in $registers} {
        if {![[$inst getMaster] isFiller]} {
            lappend patch_cells $inst
        }
    } else {
        lappend kept_cells $inst
    }
}
set patch_nets {}
foreach inst $patch_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set patch_nets [$net getName] 1
        }
    }
}
set kept_logic {}
foreach inst $kept_cells {
    if {![[$inst getMaster] isFiller]} {
        lappend kept_logic [$inst getName]
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
puts "a2_repair: [llength $patch_cells] patch cells, [dict size $patch_nets] patch nets"

proc patch_slack {label} {
    foreach {name pattern} {snapshot u_regs.snap_* read_data u_reg_port.core_rdata* count u_predictor.commit_count* \
                            tap_sel u_regs.tap_sel*} {
        set worst 1e30
        foreach pin [get_pins -quiet $pattern/D] {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
        }
        puts [format "a2_repair: %-8s %-10s worst setup slack %.3f ns" $label $name $worst]
    }
    set weights [get_cells -quiet u_predictor.*u_lane.active*]
    set ends [get_pins -quiet {u_regs.snap_*/D u_reg_port.core_rdata*/D}]
    puts "a2_repair: $label, active weight to snapshot and read data"
    report_checks -path_delay max -from $weights -to $ends -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3
    foreach corner {slow fast} {
        puts "a2_repair: $label, hold at the $corner corner into the new flip-flops"
        report_checks -path_delay min -corner $corner -to [get_pins -quiet {u_regs.snap_*/* u_regs.tap_sel*/* \
            u_predictor.commit_count*/* u_reg_port.core_rdata*/D}] -group_path_count 3 -digits 3
    }
}

patch_slack before
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The repairs legalize their own buffers and would shift kept neighbours,
# so every kept cell stays locked through them.
set patch_masters {}
foreach inst $patch_cells {
    dict set patch_masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
lock_kept $patch_cells
set kept_before_repair $::kept_status
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

set new_cells {}
set kept {}
foreach inst $kept_cells {
    dict set kept [$inst getName] 1
}
# Only the repair's own cells and the patch cells that it resized or moved
# are legalized, so that no site of the patch is left behind for fill.
set movable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] || [[$inst getMaster] isFiller]} {
        continue
    }
    lappend new_cells $inst
    if {![dict exists $patch_masters $name] ||
        [dict get $patch_masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend movable $inst
    }
}
puts "a2_repair: [expr {[llength $new_cells] - [dict size $patch_masters]}] cells added by repair,\
    [llength $movable] to legalize"

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

set fill_removed [remove_fill_near [centre_points $movable]]
legalize $movable
set ::kept_status $kept_before_repair
unlock_kept
restore_fill $fill_removed eco_fill_repair_
check_placement -verbose

foreach name $kept_logic {
    unset_dont_touch [get_cells $name]
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

estimate_parasitics -placement
patch_slack after
report_worst_slack -max
report_worst_slack -min

write_db  $folder/icf.odb
write_def $folder/icf.def
write_verilog $folder/icf.v
