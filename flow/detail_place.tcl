# ===========================================================================
# detail_place.tcl  -  legal placement after global placement
# ===========================================================================

source flow/corners.tcl

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at the pin, so that its
# load and slew are known to the top level. A port whose net already reaches
# a single buffer is left as it is, and so are the clock ports, whose tree
# root comes with the clock tree. Antenna diodes on a port net do not count
# as logic.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Signal ports with their nets, clocks and kept nets left out
proc port_nets {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $::clock_ports || [$net isDoNotTouch]} continue
        lappend found $bterm $net
    }
    return $found
}

# Cells on a port net, antenna diodes left out
proc port_net_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] ne $::env(ANTENNA_CELL)} {
            lappend cells [$master getName]
        }
    }
    return $cells
}

# A single buffer and nothing else
proc has_port_buffer {net} {
    set cells [port_net_cells $net]
    return [expr {[llength $cells] == 1 && [string match $::env(PORT_BUFFER_PATTERN) [lindex $cells 0]]}]
}

# New buffers go to the core edge next to their pin
set core [$block getCoreArea]
set index 0
foreach {bterm net} [port_nets] {
    if {[has_port_buffer $net] || [string match sg13g2_tie* [lindex [port_net_cells $net] 0]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
        -buffer_name port_buffer_$index -net_name port_net_$index
    incr index
}
puts "detail_place: $index ports buffered"

# An output buffer is placed after the driver and so also drives the logic
# that the driver fed. Those loads go back to the buffer's input, and the
# buffer then drives the port alone.
set moved 0
foreach {bterm net} [port_nets] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match $::env(PORT_BUFFER_PATTERN) [[[$driver getInst] getMaster] getName]]} continue
    set input_net ""
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} continue
        $iterm disconnect
        $iterm connect $input_net
        incr moved
    }
}
puts "detail_place: $moved loads moved off output port nets"

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Setup repair would merge a port buffer into the logic behind it where
# that gains time, so the nets between the ports and their buffers are
# kept from here on. The buffers themselves can still be sized.
set kept 0
foreach {bterm net} [port_nets] {
    if {[has_port_buffer $net]} {
        set_dont_touch [get_nets [$net getName]]
        incr kept
    }
}
puts "detail_place: $kept port nets kept"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and save
# ---------------------------------------------------------------------------

estimate_parasitics -placement
source flow/stage_report.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
