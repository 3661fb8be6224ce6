# ===========================================================================
# a2_place.tcl  -  weight readback patch placed on revision A1
# ===========================================================================

source flow/open.tcl
source eco/a2_common.tcl
source $::env(ECO_EDITS)

set db [ord::get_db]

proc micron {value} {
    return [expr {round($value * $::dbu)}]
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

foreach name $patch_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "a2_place: no cell $name to remove"
    }
    odb::dbInst_destroy $inst
}

foreach name $patch_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "a2_place: net $name is already in A1"
    }
    odb::dbNet_create $block $name
}

# The new registers go in as scan flip-flops, whose scan pins are joined
# to a chain in the next stage.
set new_cells {}
foreach entry $patch_cells {
    lassign $entry name master_name x y pins
    if {$name in $patch_registers} {
        regsub {^sg13g2_dfrbp} $master_name sg13g2_sdfrbp master_name
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "a2_place: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "a2_place: cell $name is already in A1"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "a2_place: no net $net_name for $name/$pin"
        }
        [$inst findITerm $pin] connect $net
    }
    $inst setLocation [expr {[micron $x] - [$master getWidth] / 2}] [expr {[micron $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}
connect_supply $new_cells

reconnect $patch_connections

# Nets left with no pin after the removals
set emptied {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend emptied [$net getName]
        odb::dbNet_destroy $net
    }
}
set file [open $folder/emptied_nets.txt w]
puts $file [join $emptied "\n"]
close $file
puts "a2_place: [llength $patch_removed] cells removed, [llength $new_cells] added, [llength $emptied] nets emptied"

# ---------------------------------------------------------------------------
# Legal placement
# ---------------------------------------------------------------------------

set fill_removed [remove_fill_near [centre_points $new_cells]]
legalize $new_cells
restore_fill $fill_removed eco_fill_place_
check_placement -verbose

set file [open $folder/placed_cells.txt w]
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $file [format "%-36s %-18s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $file

write_db  $folder/icf.odb
write_def $folder/icf.def
write_verilog $folder/icf.v
