# ===========================================================================
# route.tcl  -  global route, antennas, fill and detailed route
# ===========================================================================

set ::clock_tree_built 1
source flow/corners.tcl
set report_dir $::env(STAGE_DIR)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Metal2 carries most pin access, so it keeps the largest reserve. The
# reserves leave the detailed router room and cut its run time. Where the
# route still ends over a reserve, it is routed again with the reserves
# cut back, so that detailed routing starts from no overflow.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The pin fields on the die edge keep their whole capacity on the pin
# layer, which their wires must reach.
set band [expr {$::env(PIN_BAND) * $dbu}]
set die [$block getDieArea]
set pin_fields {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                set edge north
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } else {
                continue
            }
            set key [list $edge $layer]
            if {[dict exists $pin_fields $key]} {
                lassign [dict get $pin_fields $key] low high
                dict set pin_fields $key [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
            } else {
                dict set pin_fields $key [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc route_globally {scale} {
    foreach {layer reserve} $::env(ROUTE_RESERVES) {
        set_global_routing_layer_adjustment $layer [expr {$reserve * $scale}]
    }
    dict for {key span} $::pin_fields {
        lassign $key edge layer
        lassign $span low high
        if {$edge eq "north"} {
            set region [list $low [expr {[$::die yMax] - $::band}] $high [$::die yMax]]
        } else {
            set region [list $low [$::die yMin] $high [expr {[$::die yMin] + $::band}]]
        }
        set_global_routing_region_adjustment [lmap value $region {expr {$value / double($::dbu)}}] \
            -layer $layer -adjustment 0.0
    }

    with_output_to_variable route_log {
        global_route -congestion_iterations 100 -allow_congestion -verbose \
            -congestion_report_file $::report_dir/congestion.rpt
    }
    puts $route_log

    # The last line of the final congestion table ends with the overflow.
    return [lindex [lindex [regexp -all -inline {\nTotal[^\n]*} $route_log] end] end]
}

foreach scale $::env(ROUTE_RESERVE_SCALES) {
    set overflow [route_globally $scale]
    puts "route: reserves times $scale, overflow $overflow"
    if {$overflow eq "0"} break
}
if {$overflow ne "0"} {
    error "route: global route overflows by $overflow, see $report_dir/congestion.rpt"
}
set reserve_scale $scale

estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Hold on global routes
# ---------------------------------------------------------------------------

# Routed wires can take a few hold endpoints under zero. Those are padded
# here, with the same margins as after the tree, while the change costs
# only an incremental global route.
lassign [macro_input_pins] macro_clock_pins macro_data_pins
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
if {[llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max 0]]} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
unset_clock_uncertainty -hold $macro_clock_pins

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill only. The kit's decap cells break rule M1.b next to some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The open outputs of the spare cells have no net, so the router would lay
# other wires over them and shut them in for a later metal fix. Where the
# settings ask for it, a blockage over each such pin keeps its layer clear
# while the router runs, and is taken off again before the save.
proc spare_output_blockages {} {
    set blockages {}
    if {![info exists ::env(SPARE_OUTPUT_KEEPOUT)] || $::env(SPARE_OUTPUT_KEEPOUT) eq ""} {
        return $blockages
    }
    lassign $::env(SPARE_OUTPUT_KEEPOUT) layer_name bloat
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set bloat [expr {round($bloat * $::dbu)}]
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] ne "NULL"} continue

            # The pin's largest shape alone. The box around a bent pin can
            # cover the cell's inputs, and its smaller arms lie beside them,
            # where the tie wires need room for their landing pads.
            set largest {}
            set largest_area 0
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set area [expr {double([$shape xMax] - [$shape xMin]) * ([$shape yMax] - [$shape yMin])}]
                    if {$area > $largest_area} {
                        set largest $shape
                        set largest_area $area
                    }
                }
            }
            set box [odb::Rect]
            $box init [$largest xMin] [$largest yMin] [$largest xMax] [$largest yMax]
            $transform apply $box
            lappend blockages [odb::dbObstruction_create $::block $layer \
                [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] \
                [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]]
        }
    }
    puts "route: [llength $blockages] spare outputs kept clear on $layer_name"
    return $blockages
}

# The router keeps to the signal layers of the global route, and reaches
# down to Metal1 only inside the cells' pins.
proc route_in_detail {} {
    set blockages [spare_output_blockages]
    detailed_route -output_drc $::report_dir/route_drc.rpt -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    write_db  $::report_dir/$::env(DESIGN_NAME).odb
    write_def $::report_dir/$::env(DESIGN_NAME).def
}

# Extraction drops the router's patches, so the database and the DEF are
# written before it.
proc extract_both_corners {} {
    set spef $::report_dir/$::env(DESIGN_NAME).spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

route_in_detail

# Antennas that the router leaves get diodes and a new route. The fill
# makes way for the diodes and comes back after them.
set round 0
while {[check_antennas] && $round < 3} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    filler_placement $::env(FILL_CELLS)
    global_connect
    route_in_detail
    incr round
}

extract_both_corners

# ---------------------------------------------------------------------------
# Hold on extracted wires
# ---------------------------------------------------------------------------

# Extraction can still move an input port's hold a few picoseconds under
# zero, because the port delays follow the mean clock arrival, and other
# ends under the floor that a later metal fix must keep. One round of hold
# repair then runs on the routed design, with the fill taken out and the
# touched nets routed again.
if {[llength [find_timing_paths -path_delay min -group_path_count 1 -slack_max $::env(HOLD_FLOOR)]]} {
    puts "route: hold under the floor on extracted wires, one more round"
    remove_fillers
    set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) $macro_clock_pins
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    unset_clock_uncertainty -hold $macro_clock_pins
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    route_in_detail
    extract_both_corners
}

check_antennas -report_file $report_dir/antenna.rpt

# ---------------------------------------------------------------------------
# Channel density between facing macros
# ---------------------------------------------------------------------------

# Each pair of macros stacked one above the other with a gap under the
# channel limit makes a channel as wide as their overlap. Its density is
# the standard cell area, fill left out, over the row area inside it.
proc overlap {low_a high_a low_b high_b} {
    return [expr {max(0, min($high_a, $high_b) - max($low_a, $low_b))}]
}

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set channel_limit [expr {$::env(CHANNEL_LIMIT) * $dbu}]
set density_file [open $report_dir/channel_density.rpt w]
puts $density_file [format "%-44s %-44s %8s %8s %8s" lower upper width_um gap_um density]
set densest 0.0
foreach lower $macro_boxes {
    lassign $lower lower_name lx0 ly0 lx1 ly1
    foreach upper $macro_boxes {
        lassign $upper upper_name ux0 uy0 ux1 uy1
        set gap [expr {$uy0 - $ly1}]
        if {$gap <= 0 || $gap > $channel_limit} continue
        set x0 [expr {max($lx0, $ux0)}]
        set x1 [expr {min($lx1, $ux1)}]
        if {$x1 <= $x0} continue
        set y0 $ly1
        set y1 $uy0

        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + double([overlap $x0 $x1 [$box xMin] [$box xMax]])
                                            * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
        }
        if {$row_area == 0} continue

        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
            set box [$inst getBBox]
            set cell_area [expr {$cell_area + double([overlap $x0 $x1 [$box xMin] [$box xMax]])
                                              * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
        }
        set density [expr {$cell_area / $row_area}]
        set densest [expr {max($densest, $density)}]
        puts $density_file [format "%-44s %-44s %8.1f %8.1f %8.3f" $lower_name $upper_name \
            [expr {($x1 - $x0) / double($dbu)}] [expr {$gap / double($dbu)}] $density]
    }
}
close $density_file

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

source flow/stage_report.tcl

# Markers left by the router, one entry each in its report.
set router_violations 0
set file [open $report_dir/route_drc.rpt]
foreach line [split [read $file] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
        incr router_violations
    }
}
close $file

set figure_file [open $report_dir/figures.txt a]
puts $figure_file [format "%-36s %s" global_route_overflow $overflow]
puts $figure_file [format "%-36s %s" global_route_reserve_scale $reserve_scale]
puts $figure_file [format "%-36s %d" router_violations $router_violations]
puts $figure_file [format "%-36s %.3f" channel_density_max $densest]
close $figure_file
