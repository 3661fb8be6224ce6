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
# Test enables of the clock gates
# ---------------------------------------------------------------------------

# Synthesis ties the test enable of every gate that it infers low. Each one
# goes to scan_en, so that every flip-flop is clocked in scan shift, and a
# tie cell that is left without loads is removed.
set released {}
set rewired 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$net ne "NULL"} {
        lappend released $net
    }
    incr rewired
}

set ties 0
foreach net [lsort -unique $released] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    foreach driver $drivers {
        if {![regexp {^sg13g2_tie} [[$driver getMaster] getName]]} {
            error "scan: test enable net [$net getName] was driven by [$driver getName], not a tie cell"
        }
        odb::dbInst_destroy $driver
        incr ties
    }
    odb::dbNet_destroy $net
}
puts "scan: $rewired clock gate test enables moved to scan_en, $ties tie cells removed"

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
