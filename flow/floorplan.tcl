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

# Macros are found by use, from the unit that holds them, and sized from
# their masters.
proc macros_under {unit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[$::block findInst $name] getMaster]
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

set matrix_banks     [macros_under u_rls]
set probe_banks      [macros_under u_probe]
set prefix_buffer    [macros_under u_prefix]
set difference_queue [macros_under u_diff_queue]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[llength $matrix_banks] != 2 || [llength $probe_banks] % 2 != 0 || [llength $probe_banks] == 0
    || [llength $prefix_buffer] != 1 || [llength $difference_queue] != 1
    || $macro_count != 4 + [llength $probe_banks]} {
    error "floorplan: expected 2 matrix banks, probe banks in two equal buffers, one prefix buffer and one queue,\
        found [llength $matrix_banks], [llength $probe_banks], [llength $prefix_buffer] and [llength $difference_queue]\
        of $macro_count macros"
}

lassign [macro_size [lindex $matrix_banks 0]] matrix_width matrix_height
lassign [macro_size $prefix_buffer] prefix_width prefix_height
lassign [macro_size $difference_queue] queue_width queue_height

set halo    $::env(MACRO_HALO)
set channel $::env(PROBE_CHANNEL)
set gap     $::env(MATRIX_GAP)

# Matrix banks on the south edge, pins north towards the engine.
set matrix_x [expr {($core_width - 2 * $matrix_width - $gap) / 2.0}]
place_at [lindex $matrix_banks 0] $matrix_x 0 MX
place_at [lindex $matrix_banks 1] [expr {$matrix_x + $matrix_width + $gap}] 0 MX

# Probe buffer A on the west edge and B on the east edge, each stacked from
# the south with its pins north into the channel above. The banks of a
# buffer go up in the order of their names, or with the master named in
# PROBE_SOUTH_BANK at the south end where the banks differ in size.
set buffer_size [expr {[llength $probe_banks] / 2}]
set buffer_a [lrange $probe_banks 0 [expr {$buffer_size - 1}]]
set buffer_b [lrange $probe_banks $buffer_size end]

proc stack_order {banks} {
    if {![info exists ::env(PROBE_SOUTH_BANK)] || $::env(PROBE_SOUTH_BANK) eq ""} {
        return $banks
    }
    set south {}
    set rest {}
    foreach bank $banks {
        if {[[[$::block findInst $bank] getMaster] getName] eq $::env(PROBE_SOUTH_BANK)} {
            lappend south $bank
        } else {
            lappend rest $bank
        }
    }
    return [concat $south $rest]
}
set buffer_a [stack_order $buffer_a]
set buffer_b [stack_order $buffer_b]

# Each bank starts on a whole row at least a channel above the one below.
set probe_width 0.0
set probe_levels {}
set level_y 0.0
foreach bank $buffer_a {
    lassign [macro_size $bank] width height
    set probe_width [expr {max($probe_width, $width)}]
    lappend probe_levels $level_y $height
    set level_y [expr {$level_y + ceil(($height + $channel) / $row_height) * $row_height}]
}
foreach bank $buffer_a {level_y -} $probe_levels {
    place_at $bank 0 $level_y MX
}
foreach bank $buffer_b {level_y height} $probe_levels {
    lassign [macro_size $bank] width_b height_b
    if {$height_b != $height} {
        error "floorplan: probe bank $bank is not the size of its west twin"
    }
    place_at $bank [expr {$core_width - $width_b}] $level_y MX
}

# Prefix buffer in the north-west corner next to the ingress, difference
# queue in the north-east corner, both with pins south.
set prefix_y [expr {floor(($core_height - $prefix_height) / $row_height) * $row_height}]
set queue_y  [expr {floor(($core_height - $queue_height) / $row_height) * $row_height}]
place_at $prefix_buffer 0 $prefix_y R0
place_at $difference_queue [expr {$core_width - $queue_width}] $queue_y R0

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
foreach {level_y height} [lrange $probe_levels 0 end-2] {next_y -} [lrange $probe_levels 2 end] {
    set channel_low  [expr {$margin_y + $level_y + $height}]
    set channel_high [expr {$margin_y + $next_y}]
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
set north_low  [expr {$margin_x + $prefix_width + $halo}]
set north_high [expr {$margin_x + $core_width - $queue_width - $halo}]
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
