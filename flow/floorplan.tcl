# ===========================================================================
# floorplan.tcl  -  die, macros, pins and rows of icf
# ===========================================================================

source flow/open.tcl

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ---------------------------------------------------------------------------
# Die size
# ---------------------------------------------------------------------------

# Standard cell area as it will be after the scan swap, which replaces every
# flip-flop by its scan twin of the kit.
set cell_area  0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} $name -> q drive]} {
        set master [$db findMaster sg13g2_sdfrbp${q}_$drive]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_target [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $utilization}]

# Solve (aspect*h - 2m)(h - 2m) = core area for the die height h, then put
# the core on whole rows and sites.
set margin $::env(CORE_MARGIN)
set aspect $::env(DIE_ASPECT)
set row_height 3.78
set site_width 0.48
set qa $aspect
set qb [expr {-2.0 * $margin * ($aspect + 1)}]
set qc [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# A grade that takes the base's place gives the base's die height instead,
# and the rest follows from it as above.
if {[info exists ::env(FIXED_DIE_HEIGHT)] && $::env(FIXED_DIE_HEIGHT) ne ""} {
    set die_height [expr {$::env(FIXED_DIE_HEIGHT) - 1e-6}]
}
set margin_x    [expr {ceil($margin / $site_width - 1e-9) * $site_width}]
set margin_y    [expr {ceil($margin / $row_height - 1e-9) * $row_height}]
set core_height [expr {ceil(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_width   [expr {$aspect * $die_height}]
set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]

puts [format "floorplan: cells %.0f um2 (after scan), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
if {[info exists ::env(FIXED_DIE_HEIGHT)] && $::env(FIXED_DIE_HEIGHT) ne ""} {
    if {abs($die_height - $::env(FIXED_DIE_HEIGHT)) > 1e-6} {
        error "floorplan: die height $die_height is not on whole rows for $::env(FIXED_DIE_HEIGHT) um"
    }
    puts [format "floorplan: fixed die, utilization at the trial's cell growth %.1f%%" \
        [expr {100.0 * ($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($core_width * $core_height)}]]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site CoreSite

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# One track grid for all signal layers, on the site width across and the
# row pitch share along, so that cell pins and macro pins land on tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc place_at {name x y orientation} {
    set x [expr {$::margin_x + floor($x / $::site_width) * $::site_width}]
    set y [expr {$::margin_y + floor($y / $::row_height) * $::row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
}

set matrix_banks [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist]
set probe_banks  [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set two_ports    [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $matrix_banks] != 2 || [llength $probe_banks] != 6 || [llength $two_ports] != 2} {
    error "floorplan: expected 2, 6 and 2 macros, found [llength $matrix_banks], [llength $probe_banks] and [llength $two_ports]"
}

lassign [macro_size RM_IHPSG13_1P_256x48_c2_bm_bist] matrix_width matrix_height
lassign [macro_size RM_IHPSG13_1P_512x32_c2_bm_bist] probe_width probe_height
lassign [macro_size RM_IHPSG13_2P_256x32_c2_bm_bist] two_port_width two_port_height

set halo    $::env(MACRO_HALO)
set channel $::env(PROBE_CHANNEL)
set gap     $::env(MATRIX_GAP)

# Matrix banks on the south edge, pins north towards the engine.
set matrix_x [expr {($core_width - 2 * $matrix_width - $gap) / 2.0}]
place_at [lindex $matrix_banks 0] $matrix_x 0 MX
place_at [lindex $matrix_banks 1] [expr {$matrix_x + $matrix_width + $gap}] 0 MX

# Probe buffer A on the west edge and B on the east edge, each stacked from
# the south with its pins north into the channel above.
set probe_pitch [expr {ceil(($probe_height + $channel) / $row_height) * $row_height}]
foreach bank [lrange $probe_banks 0 2] level {0 1 2} {
    place_at $bank 0 [expr {$level * $probe_pitch}] MX
}
foreach bank [lrange $probe_banks 3 5] level {0 1 2} {
    place_at $bank [expr {$core_width - $probe_width}] [expr {$level * $probe_pitch}] MX
}

# Prefix buffer in the north-west corner next to the ingress, difference
# queue in the north-east corner, both with pins south.
set prefix_buffer [lsearch -inline -glob $two_ports *prefix*]
if {$prefix_buffer eq ""} {
    set prefix_buffer [lindex $two_ports 0]
}
set difference_queue [lsearch -inline -exact -not $two_ports $prefix_buffer]
set top_y [expr {floor(($core_height - $two_port_height) / $row_height) * $row_height}]
place_at $prefix_buffer 0 $top_y R0
place_at $difference_queue [expr {$core_width - $two_port_width}] $top_y R0

# ---------------------------------------------------------------------------
# Macro checks
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "floorplan: macro $name has orientation [$inst getOrient]"
    }
    foreach {other lx ly ux uy} $macro_boxes {
        if {[$box xMin] < $ux + 2 * $halo * $dbu && $lx < [$box xMax] + 2 * $halo * $dbu
            && [$box yMin] < $uy + 2 * $halo * $dbu && $ly < [$box yMax] + 2 * $halo * $dbu} {
            error "floorplan: halos of $name and $other overlap"
        }
    }
    lappend macro_boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------------------
# Rows and blockages
# ---------------------------------------------------------------------------

# No rows within the halo of a macro.
cut_rows -halo_width_x $halo -halo_width_y $halo

# Partial blockages in front of each probe channel keep the placer from
# filling the mouth through which the channel's wires leave.
set depth     $::env(MOUTH_DEPTH)
set density   $::env(MOUTH_DENSITY)
set west_edge [expr {$margin_x + $probe_width + $halo}]
set east_edge [expr {$margin_x + $core_width - $probe_width - $halo}]
foreach level {0 1} {
    set channel_low  [expr {$margin_y + $level * $probe_pitch + $probe_height}]
    set channel_high [expr {$margin_y + ($level + 1) * $probe_pitch}]
    create_blockage -region [list $west_edge $channel_low [expr {$west_edge + $depth}] $channel_high] -max_density $density
    create_blockage -region [list [expr {$east_edge - $depth}] $channel_low $east_edge $channel_high] -max_density $density
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The north order is the code block named north-pin-order in the interface
# datasheet, read from west to east.
proc north_pin_order {path} {
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    set order {}
    set state idle
    foreach line $lines {
        switch $state {
            idle {
                if {[string match "*code-block::*" $line]} {
                    set state options
                }
            }
            options {
                if {[string match "*:name: north-pin-order*" $line]} {
                    set state body
                } elseif {![string match "*:*:*" $line]} {
                    set state idle
                }
            }
            body {
                if {[string trim $line] eq ""} {
                    if {[llength $order]} {
                        set state done
                    }
                } elseif {[string match "  *" $line]} {
                    lappend order [string trim $line]
                } else {
                    set state done
                }
            }
        }
    }
    return $order
}

proc spread_pins {names low high y layer} {
    set count [llength $names]
    set step [expr {($high - $low) / double($count + 1)}]
    foreach name $names index [iota $count] {
        set x [snap [expr {$low + ($index + 1) * $step}] 0.48]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

proc iota {count} {
    set values {}
    for {set i 0} {$i < $count} {incr i} {
        lappend values $i
    }
    return $values
}

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set layer $::env(PIN_LAYER)
set north_pins [north_pin_order $::env(PIN_ORDER_DOC)]
if {[llength $north_pins] == 0} {
    error "floorplan: no north-pin-order block in $::env(PIN_ORDER_DOC)"
}
set north_low  [expr {$margin_x + $two_port_width + $halo}]
set north_high [expr {$margin_x + $core_width - $two_port_width - $halo}]
spread_pins $north_pins $north_low $north_high $die_height $layer

# Register port through the gap between probe buffer A and the matrix banks,
# test ports through the gap on the east side.
set register_pins [concat reg_clk reg_rst_n reg_req reg_ack reg_write \
    [bus_bits reg_addr 5] [bus_bits reg_wdata 16] [bus_bits reg_rdata 16]]
set test_pins [concat scan_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]

set west_gap_low   [expr {$margin_x + $probe_width + $halo}]
set west_gap_high  [expr {$margin_x + $matrix_x - $halo}]
set east_gap_low   [expr {$margin_x + $matrix_x + 2 * $matrix_width + $gap + $halo}]
set east_gap_high  [expr {$margin_x + $core_width - $probe_width - $halo}]
spread_pins $register_pins $west_gap_low $west_gap_high 0 $layer
spread_pins $test_pins $east_gap_low $east_gap_high 0 $layer

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: [expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
