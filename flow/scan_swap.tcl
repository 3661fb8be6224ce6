# ===========================================================================
# scan_swap.tcl  -  scan flip-flops in place of plain ones
# ===========================================================================

source flow/open.tcl

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Each plain flip-flop is rebuilt as its scan twin under the same name and
# with the same nets. The scan enable goes to scan_en, and the scan data
# loops back to the flop's own output until the chains are stitched after
# placement, so that no input floats in between.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q drive]} continue
    set scan_master [$db findMaster sg13g2_sdfrbp${q}_$drive]

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flip-flops swapped"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flip-flops have no scan twin"
}

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
