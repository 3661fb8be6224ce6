# ===========================================================================
# common.tcl  -  design, modes and figures of an ECO round
# ===========================================================================

if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}

set design   $::env(DESIGN_NAME)
set spef_dir $::env(ECO_SPEF_DIR)

# ---------------------------------------------------------------------------
# Views and database
# ---------------------------------------------------------------------------

set slow_libs [concat $::env(SLOW_LIB) $::env(MACRO_SLOW_LIBS)]
set fast_libs [concat $::env(FAST_LIB) $::env(MACRO_FAST_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}

read_db $::env(STAGE_INPUT_DB)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------

# Slow with maximum RC and fast with minimum RC, in both modes, as sign-off
# times them. Each scene gets the parasitics of its own corner.
read_spef -name slow $spef_dir/${design}_slow.spef
read_spef -name fast $spef_dir/${design}_fast.spef

set modes {func shift}
foreach mode $modes {
    set_mode $mode
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
}

# The func constraints take the period from CLK_PERIOD.
set ::clock_tree_built 1
read_sdc -mode func  $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE_CELLS)

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set figures {}

proc figure {name value} {
    lappend ::figures $name $value
    puts [format "figure: %-36s %s" $name $value]
}

proc write_figures {path mode} {
    set file [open $path $mode]
    foreach {name value} $::figures {
        puts $file [format "%-40s %s" $name $value]
    }
    close $file
}

# Worst slack, total negative slack and failing endpoints of one scene,
# one path per endpoint.
proc scene_slacks {delay scene} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
    }
    if {$worst == 1e30} {
        set worst 0.0
    }
    return [list $worst $total $failing]
}

# Setup at the slow corner and hold at the fast one, in each mode.
proc record_timing {when} {
    foreach mode $::modes {
        foreach {check delay corner} {setup max slow hold min fast} {
            lassign [scene_slacks $delay ${mode}_$corner] worst total failing
            set prefix ${when}_${mode}_${check}_$corner
            figure ${prefix}_wns_ns  [format %.3f $worst]
            figure ${prefix}_tns_ns  [format %.3f $total]
            figure ${prefix}_failing $failing
        }
    }
}

# Endpoints that fail in any mode at either corner.
proc failing_endpoints {delay} {
    set endpoints {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene \
                          -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }
    return [dict size $endpoints]
}

# ---------------------------------------------------------------------------
# Instances
# ---------------------------------------------------------------------------

proc is_fill {master} {
    return [expr {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]}]
}

# Standard cells without fill and antenna diodes, which sign-off's frozen
# figures leave out too: master, place and orientation of each.
proc standard_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $master] || [$master getName] eq $::env(ANTENNA_CELL)} continue
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    }
    return $cells
}

# Instances added, removed, resized and moved against an earlier list. An
# instance counts once, as resized if it also moved.
proc cell_changes {before} {
    set after [standard_cells]
    set added {}
    set resized {}
    set moved {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $before $name] master x y orient
        lassign $state new_master new_x new_y new_orient
        if {$master ne $new_master} {
            lappend resized $name
        } elseif {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
            lappend moved $name
        }
    }
    set removed {}
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
        }
    }
    return [dict create added $added removed $removed resized $resized moved $moved]
}

proc antenna_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)} {
            incr count
        }
    }
    return $count
}

proc changed_count {changes} {
    set count 0
    foreach kind {added removed resized moved} {
        incr count [llength [dict get $changes $kind]]
    }
    return $count
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# Fill has no function, so the netlist for simulation and equivalence
# leaves it out. The netlist with supplies keeps every cell for LVS.
proc write_outputs {folder} {
    set fill_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[is_fill $master]} {
                lappend fill_masters [$master getName]
            }
        }
    }
    write_db  $folder/$::design.odb
    write_def $folder/$::design.def
    write_verilog -remove_cells $fill_masters $folder/$::design.v
    write_verilog -include_pwr_gnd $folder/${::design}_power.v
}

# The stream set-up of the input, which names every LEF and the layer map
# in full, serves the round's DEF too.
proc write_stream_setup {folder} {
    file copy -force $::env(ECO_INPUT_DIR)/klayout.lyt $folder/klayout.lyt
}
