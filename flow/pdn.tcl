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
# block's supply pins. TopMetal2 is left to the chip top. Metal5 carries no
# core straps, because it runs parallel to the rails and a strap over a rail
# of the other net would cut that rail off from every via stack.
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
