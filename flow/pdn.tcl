# ===========================================================================
# pdn.tcl  -  power grid of icf
# ===========================================================================

source flow/open.tcl

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# The SRAM array supply is the core supply in this block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# Metal1 rails joined by via stacks to TopMetal1 straps, which are the
# block's supply pins. TopMetal2 is left to the chip top.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(TOP1_WIDTH) \
    -pitch $::env(TOP1_PITCH) -offset [expr {$::env(TOP1_PITCH) / 2.0}]

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross each
# macro and join them, and TopMetal1 joins the straps from above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]

add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) \
    -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 2.0}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Core Metal5 straps
# ---------------------------------------------------------------------------

# Each strap lies exactly over a rail of its own net and as long as that
# rail, and joins the rail and TopMetal1 through the rail's via stacks.
# They are drawn after pdngen, because pdngen either puts rail-long via
# arrays on Metal2 to Metal4 under a parallel strap (a Metal1-Metal5
# connect) or drops every stack that a strap covers (no such connect).
set tech       [ord::get_db_tech]
set metal1     [$tech findLayer Metal1]
set metal5     [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]

set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_half  [expr {round($::env(CORE_STRAP_WIDTH) * $dbu) / 2}]
set strap_step  [expr {round($::env(CORE_STRAP_PITCH) * $dbu) / 2}]
set strap_first [expr {[$core yMin] + round($::env(CORE_STRAP_OFFSET) * $dbu)}]

# VDD and VSS straps alternate, so half the pitch is an odd number of rows.
if {$strap_step % $row_height != 0 || ($strap_step / $row_height) % 2 == 0} {
    error "pdn: half the core strap pitch is not an odd number of rows"
}

set strap_count 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails  {}
    set stacks {}
    set tops   {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} {
                    lappend stacks [$box getViaXY]
                }
            } elseif {[$box getTechLayer] eq $metal1 && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {[$box getTechLayer] eq $top_metal1} {
                lappend tops [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set swire [lindex [$net getSWires] 0]

    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $strap_first || ($y - $strap_first) % $strap_step != 0} continue

        # Every TopMetal1 strap of the net that crosses the rail holds a
        # stack there.
        set joined 0
        foreach top $tops {
            lassign $top top_x0 top_y0 top_x1 top_y1
            if {$top_x0 < $x0 || $top_x1 > $x1 || $top_y0 > $y0 || $top_y1 < $y1} continue
            set x [expr {($top_x0 + $top_x1) / 2}]
            if {[lsearch -exact $stacks [list $x $y]] < 0} {
                error "pdn: $net_name rail at y [expr {$y / double($dbu)}] has no via stack at x [expr {$x / double($dbu)}]"
            }
            incr joined
        }
        if {$joined == 0} continue

        odb::dbSBox_create $swire $metal5 $x0 [expr {$y - $strap_half}] $x1 [expr {$y + $strap_half}] STRIPE
        incr strap_count
    }
}
puts "pdn: $strap_count core straps on Metal5"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
