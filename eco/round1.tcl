# ===========================================================================
# round1.tcl  -  first timing ECO round of revision B
# ===========================================================================

source eco/common.tcl
set round_dir $::env(STAGE_DIR)
set input_dir $::env(ECO_INPUT_DIR)

record_timing before

# ---------------------------------------------------------------------------
# Caps
# ---------------------------------------------------------------------------

# Both caps count revision A's standard cells without fill and antenna
# diodes. A cell counts once in a round, as added, removed, resized or
# moved. The first round counts its input, and later rounds take the count
# and the cells already touched from the round before. Diodes that the
# route needs are counted on their own.
set start_cells [standard_cells]
set start_diodes [antenna_count]
set reva_cells [dict size $start_cells]
set touched_earlier 0
if {$::env(ECO_PREVIOUS_FIGURES) ne ""} {
    set file [open $::env(ECO_PREVIOUS_FIGURES)]
    foreach line [split [read $file] "\n"] {
        lassign $line name value
        switch -- $name {
            reva_cells          { set reva_cells $value }
            cells_touched_total { set touched_earlier $value }
        }
    }
    close $file
}
set round_cap [expr {int(floor($reva_cells * $::env(ECO_ROUND_CAP_PCT) / 100.0))}]
set total_cap [expr {int(floor($reva_cells * $::env(ECO_TOTAL_CAP_PCT) / 100.0))}]
set budget    [expr {min($round_cap, $total_cap - $touched_earlier)}]

figure reva_cells            $reva_cells
figure round_cap             $round_cap
figure total_cap             $total_cap
figure cells_touched_earlier $touched_earlier

set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]
puts "round1: $setup_failing setup and $hold_failing hold endpoints fail, budget $budget cells"

if {!$setup_failing && !$hold_failing} {

    # -----------------------------------------------------------------------
    # Nothing to repair
    # -----------------------------------------------------------------------

    # The input passes on as it is, byte for byte, with new dates so that
    # make sees the round done.
    puts "round1: nothing fails, the outputs are copies of the input"
    foreach name [list $design.odb $design.def $design.v ${design}_power.v] {
        file copy -force $input_dir/$name $round_dir/$name
        file mtime $round_dir/$name [clock seconds]
    }
    set changes [dict create added {} removed {} resized {} moved {}]
    set nets_rerouted 0
    set router_violations 0
    set stopped_at none

} else {

    # -----------------------------------------------------------------------
    # Incremental session
    # -----------------------------------------------------------------------

    remove_fillers
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental

    # Pins of every net, to find the nets whose pins change or move
    set net_pins {}
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set net_pins [$net getName] [lsort $pins]
    }

    # The clock tree is frozen, so its nets and drivers are left alone.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }

    # -----------------------------------------------------------------------
    # Repair steps
    # -----------------------------------------------------------------------

    # Every step may only size, add buffers and move cells, which can all be
    # taken back, and the options that hold the repair to that come with the
    # tool's command. A step that would pass the budget is taken back, and
    # the round stops there.
    set setup_margin $::env(ECO_SETUP_MARGIN)
    set hold_margin  $::env(ECO_HOLD_MARGIN)

    proc undo_step {before} {
        set changes [cell_changes $before]
        if {[llength [dict get $changes removed]]} {
            error "round1: a step removed cells, which cannot be taken back"
        }
        if {[llength [dict get $changes added]]} {
            remove_buffers {*}[dict get $changes added]
        }
        foreach name [dict get $changes resized] {
            replace_cell [get_cells $name] [lindex [dict get $before $name] 0]
        }
        # The orientation goes first, because it turns the cell about its
        # origin and so shifts the corner that the location names.
        foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
            lassign [dict get $before $name] master x y orient
            set inst [$::block findInst $name]
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }

    proc repair_step {step arguments} {
        set before [standard_cells]
        repair_timing {*}$arguments
        set count [changed_count [cell_changes $::start_cells]]
        puts "round1: after step $step, $count cells changed"
        if {$count > $::budget} {
            puts "round1: step $step passes the budget of $::budget cells and is taken back"
            undo_step $before
            set ::stopped_at $step
            return 0
        }
        return 1
    }

    set stopped_at none
    set setup_steps [list \
        size   $::env(ECO_SIZE_STEP) \
        buffer $::env(ECO_BUFFER_STEP) \
        move   $::env(ECO_MOVE_STEP)]
    foreach {step options} $setup_steps {
        if {![failing_endpoints max]} break
        if {![repair_step $step [concat -setup -setup_margin $setup_margin $::env(ECO_SETUP_OPTIONS) $options]]} break
    }
    if {$stopped_at eq "none" && [failing_endpoints min]} {
        repair_step hold [concat -hold -hold_margin $hold_margin $::env(ECO_HOLD_OPTIONS)]
    }

    # -----------------------------------------------------------------------
    # Legalization
    # -----------------------------------------------------------------------

    # Unchanged cells are locked, so that only the cells of the repair move.
    set changes [cell_changes $start_cells]
    set free {}
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        dict set free $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set changes [cell_changes $start_cells]

    # -----------------------------------------------------------------------
    # Route
    # -----------------------------------------------------------------------

    # A net is routed again when it is new, when its pins changed, or when
    # one of its cells was resized or moved.
    set changed_cells {}
    foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
        dict set changed_cells $name 1
    }
    set reroute {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins {}
        set on_changed_cell 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            lappend pins $inst_name/[[$iterm getMTerm] getName]
            if {[dict exists $changed_cells $inst_name]} {
                set on_changed_cell 1
            }
        }
        if {$on_changed_cell || ![dict exists $net_pins $name] || [lsort $pins] ne [dict get $net_pins $name]} {
            lappend reroute $net
        }
    }
    foreach net $reroute {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    global_route -end_incremental

    # Repair also takes the wires off the nets that it changes, so the count
    # is of every signal net left without wires.
    set nets_rerouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr nets_rerouted
        }
    }
    puts "round1: $nets_rerouted nets to route again"

    set drc_report $round_dir/route_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1

    # Rerouted nets can break antenna rules again. Each round of diodes
    # gets a new route.
    set antenna_round 0
    while {[check_antennas] && $antenna_round < 3} {
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route -output_drc $drc_report -verbose 1
        incr antenna_round
    }
    check_antennas -report_file $round_dir/antenna.rpt

    set router_violations 0
    set file [open $drc_report]
    foreach line [split [read $file] "\n"] {
        if {[string match -nocase "*violation type*" $line]} {
            incr router_violations
        }
    }
    close $file

    # -----------------------------------------------------------------------
    # Fill and outputs
    # -----------------------------------------------------------------------

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    set changes [cell_changes $start_cells]
    write_outputs $round_dir
}

write_stream_setup $round_dir

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set touched [changed_count $changes]
foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    figure cells_$kind $count
    figure cells_${kind}_cap_pct [format %.1f [expr {100.0 * $count / $round_cap}]]
}
figure cells_touched         $touched
figure round_cap_share_pct   [format %.1f [expr {100.0 * $touched / $round_cap}]]
figure cells_touched_total   [expr {$touched_earlier + $touched}]
figure total_cap_share_pct   [format %.1f [expr {100.0 * ($touched_earlier + $touched) / $total_cap}]]
figure antenna_cells_added   [expr {[antenna_count] - $start_diodes}]
figure nets_rerouted         $nets_rerouted
figure router_violations     $router_violations
figure stopped_at_step       $stopped_at
figure outputs_copied        [expr {!$setup_failing && !$hold_failing}]

write_figures $round_dir/figures.txt w
