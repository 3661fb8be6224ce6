# ===========================================================================
# a2_hookup.tcl  -  clock, scan enable and chains of the new flip-flops
# ===========================================================================

source flow/open.tcl
source eco/a2_common.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]

# ---------------------------------------------------------------------------
# Leaf buffers
# ---------------------------------------------------------------------------

# Each goes beside the leaf buffer whose parent it shares.
foreach name $hookup_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
foreach entry $hookup_cells {
    lassign $entry name master_name x y parent net
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    [$inst findITerm A] connect [$block findNet $parent]
    [$inst findITerm X] connect [$block findNet $net]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}
connect_supply $new_cells

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

reconnect $hookup_connections

# Every net of the clock tree stays within the fanout limit.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clock_leaf* [$net getName]]} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > 8} {
        error "a2_hookup: clock net [$net getName] has $loads loads"
    }
}

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

if {[llength $new_cells]} {
    set fill_removed [remove_fill_near [centre_points $new_cells]]
    legalize $new_cells
    restore_fill $fill_removed eco_fill_hookup_
}
check_placement -verbose

write_db  $folder/icf.odb
write_def $folder/icf.def
write_verilog $folder/icf.v
